// Core bench, normal operation: volume set-up, full stripes, bursts, overlapping writes, rates
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <optional>
#include <random>

#include "core_bench.hpp"

namespace tb {

bool standard_volumes(Env& env, CoreBench& bench) {
  bool ok = bench.add_volume(env, 1, true, 8, {0, 1, 2, 3, 4, 5, 6, 7}, 0x10000, 4096);
  ok = bench.add_volume(env, 2, false, 4, {4, 5, 6, 7, 0, 0, 0, 0}, 0x40000, 1024) && ok;
  if (ok) {
    bench.prepare(1, 0, 700);
    bench.prepare(2, 0, 100);
  }
  // the board reset clears the in-doubt table
  env.check(bench.read_register(env, reg::kCmdDoubt) == 0, "no stripe in doubt after the board reset");
  env.check(bench.read_register(env, reg::kCmdDoubtFull) == 0, "no virtual drive in doubt after the board reset");
  return ok;
}

namespace {

void check_latency(Env& env, const std::string& what) {
  const auto& samples = env.latency().samples();
  env.check(!samples.empty(), what + ": latency samples taken");
  for (const auto& sample : samples)
    env.check(sample.ns < 2000.0, what + ": CID " + std::to_string(sample.cid) + " took " +
                                      std::to_string(static_cast<int>(sample.ns)) + " ns to its first descriptor");
  char text[120];
  std::snprintf(text, sizeof text, "%s: latency max %.0f ns over %zu commands", what.c_str(), env.latency().max_ns(),
                samples.size());
  env.note(text);
}

RegisterScenario volume_setup(Scenario{
    "core_volume_setup", "core", "virtual drive table over the register bus, front-end rejections", 1500,
    core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;

      // one register of every block of the register map, and an address outside it
      struct Probe {
        uint16_t address;
        const char* what;
      };
      for (Probe probe : {Probe{0x0000, "management ID"}, Probe{0x0100, "host link STATE"},
                          Probe{0x0140, "drive link STATE"}, Probe{0x0300, "command path STATUS"},
                          Probe{0x0400, "data path STATUS"}, Probe{0x0404, "data path INJECT"},
                          Probe{0x0500, "lock manager status"}}) {
        RegisterResult result = register_read(env, bench.host(), probe.address);
        env.check(result.answered && !result.error,
                  std::string(probe.what) + " at " + hex(probe.address) + " answers without error");
        if (probe.address == 0x0000) env.check(result.data == 0x48424D01, "management ID reads 0x48424D01");
        if (probe.address == 0x0100 || probe.address == 0x0140)
          env.check((result.data & 3) == 2, std::string(probe.what) + " shows UP");
      }
      RegisterResult outside = register_read(env, bench.host(), 0x0600);
      env.check(outside.answered && outside.error, "an address outside the map answers with the error bit");
      standard_volumes(env, bench);

      // geometry that must not enable: RAID 6 on three members, a member used twice
      uint16_t entry = VolumeRegisters::base + VolumeRegisters::stride * 2;
      register_write(env, bench.host(), entry + VolumeRegisters::map, 0 | (1 << 3) | (2 << 6));
      register_write(env, bench.host(), entry + VolumeRegisters::stripes, 16);
      register_write(env, bench.host(), entry + VolumeRegisters::control, 1 | 2 | (3 << 4));
      RegisterResult control = register_read(env, bench.host(), entry + VolumeRegisters::control);
      env.check(control.answered && !(control.data & 1), "RAID 6 on three members stays disabled");
      register_write(env, bench.host(), entry + VolumeRegisters::map, 0 | (1 << 3) | (1 << 6) | (2 << 9));
      register_write(env, bench.host(), entry + VolumeRegisters::control, 1 | 2 | (4 << 4));
      control = register_read(env, bench.host(), entry + VolumeRegisters::control);
      env.check(control.answered && !(control.data & 1), "a member used twice stays disabled");

      // commands the front end turns away
      bench.expect_status(bench.read(env, 3, 0, 1), hba::Status::invalid_namespace);
      bench.expect_status(bench.read(env, 9, 0, 1), hba::Status::invalid_namespace);
      const Geometry& g = bench.geometry(1);
      bench.expect_status(bench.read(env, 1, g.capacity() - 1, 2), hba::Status::lba_range);
      bench.expect_status(bench.write(env, 2, bench.geometry(2).capacity(), 1), hba::Status::lba_range);
      bench.wait_done(env, 100000);

      // and a little traffic on both volumes
      bench.write(env, 1, 0, 6);
      bench.write(env, 2, 5, 2);
      bench.wait_done(env, 400000);
      bench.read(env, 1, 0, 6);
      bench.read(env, 2, 5, 2);
      bench.finish(env);
    }});

// OP-2: full-stripe writes, then full-stripe reads back to back with every byte checked
// and every completion after its data
RegisterScenario full_stripe(Scenario{
    "core_full_stripe", "core", "OP-2, 6+2 full-stripe write and read of the same blocks, lone-command latency",
    4000, core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      standard_volumes(env, bench);

      // lone full-stripe writes, one at a time, for the latency of lone commands
      for (unsigned stripe = 0; stripe < 4; stripe++) {
        bench.write(env, 1, stripe * 6, 6);
        bench.wait_done(env, 400000);
      }
      // a four-stripe write in one command
      bench.write(env, 1, 24, 24);
      bench.wait_done(env, 800000);
      check_latency(env, "lone full-stripe writes");

      // back-to-back full-stripe reads of the same blocks
      for (unsigned stripe = 0; stripe < 8; stripe++) bench.read(env, 1, stripe * 6, 6);
      bench.read(env, 1, 0, 48);
      bench.wait_done(env, 1500000);
      env.check(env.completion_order().reads_checked() >= 9, "every read's CPL checked against its RDATA frames");
      bench.finish(env);
    }});

// OP-3 and BU-1: bursts of commands sent back to back, each on a free stripe with free slots
RegisterScenario bursts(Scenario{
    "core_burst_latency", "core", "OP-3, BU-1: command to first descriptor under 2 us in back-to-back bursts",
    5000, core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      standard_volumes(env, bench);

      // three full-stripe writes back to back (24 slots)
      for (unsigned i = 0; i < 3; i++) bench.write(env, 1, 600 + 6 * i, 6);
      bench.wait_done(env, 600000);

      // a 96 KiB read followed at once by a 4 KiB read (25 slots)
      bench.read(env, 1, 600, 24);
      bench.read(env, 1, 1200, 1);
      bench.wait_done(env, 600000);

      // mixed small commands: four 4 KiB RAID 6 writes (16 slots), four 4 KiB reads, two RAID 5 writes
      uint64_t lba = 3000;
      for (unsigned i = 0; i < 4; i++) {
        bench.write(env, 1, lba + 6 * i, 1);
        bench.read(env, 1, lba + 100 + 6 * i, 1);
      }
      bench.write(env, 2, 90, 1);
      bench.write(env, 2, 99, 2);
      bench.wait_done(env, 800000);

      // reads of several sizes back to back
      for (unsigned blocks : {1u, 2u, 6u, 3u, 1u, 12u}) {
        bench.read(env, 1, lba, blocks);
        lba += 12;
      }
      bench.wait_done(env, 800000);
      check_latency(env, "bursts");
      bench.finish(env);
    }});

// Overlapping writes: many writers on few stripes at once, reads among them
RegisterScenario overlap(Scenario{
    "core_overlap", "core", "OP-1, LE-2 context: overlapping writes serialize, no two writers on a stripe", 6000, core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      standard_volumes(env, bench);

      // three stripes of namespace 1 (18 blocks) and two of namespace 2 (6 blocks)
      std::uniform_int_distribution<unsigned> size(1, 8);
      for (unsigned round = 0; round < 3; round++) {
        for (unsigned i = 0; i < 10; i++) {
          unsigned blocks = size(env.random());
          uint64_t lba = 60 + env.random()() % (18 - std::min(blocks, 17u));
          bench.write(env, 1, lba, blocks);
          if (i % 3 == 0) bench.read(env, 1, 60 + env.random()() % 12, 6);
          if (i % 2 == 0) bench.write(env, 2, 30 + env.random()() % 5, 1 + env.random()() % 2);
        }
        bench.wait_done(env, 3000000);
      }
      env.check(env.stripe_writes().writes_seen() > 100, "write children seen by the stripe monitor");
      bench.finish(env);
    }});

// OP-5: RAID 5 small writes of every size and full stripes
RegisterScenario raid5(Scenario{
    "core_raid5", "core", "OP-5: RAID 5 read-modify-writes of 1 and 2 chunks and full stripes, read data stalled by credits", 3000,
    core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      standard_volumes(env, bench);
      bench.write(env, 2, 0, 1);
      bench.write(env, 2, 4, 2);
      bench.write(env, 2, 9, 3);
      bench.write(env, 2, 13, 7);
      bench.wait_done(env, 1000000);

      // the host bridge stops taking read data for a while, so the core's data path stalls
      bench.host().link().hold_credits(hba::CreditClass::data, true);
      bench.read(env, 2, 0, 24);
      env.wait_ns(30000);
      bench.host().link().hold_credits(hba::CreditClass::data, false);
      bench.wait_done(env, 1000000);
      bench.finish(env);
    }});

// Rates are taken over a steady window cut from the middle of a run, between the moments
// a given share of the run's total had moved. The same figure over a window shortened at
// both ends shows how much start-up and the window edges still move it.
struct Progress {
  std::vector<double> time_ns;
  std::vector<double> amount;
};

struct WindowRate {
  double from_ns = 0, to_ns = 0, rate = 0;
};

WindowRate window_rate(const Progress& progress, double base, double total, double from_share, double to_share) {
  WindowRate window;
  double from_amount = 0, to_amount = 0;
  bool have_from = false;
  for (size_t i = 0; i < progress.time_ns.size(); i++) {
    double moved = progress.amount[i] - base;
    if (!have_from && moved >= from_share * total) {
      window.from_ns = progress.time_ns[i];
      from_amount = moved;
      have_from = true;
    }
    if (moved >= to_share * total) {
      window.to_ns = progress.time_ns[i];
      to_amount = moved;
      break;
    }
  }
  if (window.to_ns > window.from_ns) window.rate = (to_amount - from_amount) / (window.to_ns - window.from_ns);
  return window;
}

// Checks the rate over the 5% to 95% window against the target and against the 10% to 90%
// window. `scale` turns amount per ns into the reported unit.
void report_rate(Env& env, const std::string& what, const Progress& progress, double base, double total,
                 double scale, const char* unit, double target, bool assert_target) {
  WindowRate window = window_rate(progress, base, total, 0.05, 0.95);
  WindowRate shorter = window_rate(progress, base, total, 0.10, 0.90);
  double rate = window.rate * scale;
  double inner = shorter.rate * scale;
  double edge_effect = rate > 0 ? std::fabs(inner - rate) / rate : 1.0;
  char text[320];
  std::snprintf(text, sizeof text,
                "%s: %.1f %s from %.1f us to %.1f us (5%% to 95%% of the run), %.1f %s from %.1f us to %.1f us "
                "(10%% to 90%%), edges move it by %.2f%%, target %.0f %s",
                what.c_str(), rate, unit, window.from_ns / 1000, window.to_ns / 1000, inner, unit,
                shorter.from_ns / 1000, shorter.to_ns / 1000, 100 * edge_effect, target, unit);
  env.note(text);
  if (!assert_target) {
    env.check(rate > 0, what + ": moved");
    return;
  }
  env.check(edge_effect < 0.01, what + ": window edges move the figure by less than 1%");
  env.check(rate >= target, what + ": rate at or above its target");
}

// Waits for every open command, noting how much has moved every microsecond.
void follow(Env& env, CoreBench& bench, Progress& progress, const std::function<double()>& amount,
            double timeout_ns, const std::string& what) {
  double deadline = env.now_ns() + timeout_ns;
  while (true) {
    bench.poll(env);
    progress.time_ns.push_back(env.now_ns());
    progress.amount.push_back(amount());
    if (bench.open() == 0) return;
    if (env.now_ns() > deadline) {
      env.fail("timed out after " + std::to_string(static_cast<long>(timeout_ns)) + " ns waiting for " + what);
      return;
    }
    env.wait_ns(1000);
  }
}

void note_link_counts(Env& env, const char* phase, const CoreBench::RateMark& from, const CoreBench::RateMark& to) {
  double ns = to.time_ns - from.time_ns;
  char text[260];
  std::snprintf(text, sizeof text,
                "%s: payload over the whole phase (%.1f us): host in %.1f, host out %.1f, drive in %.1f, drive out "
                "%.1f MB/s",
                phase, ns / 1000, CoreBench::megabytes_per_second(to.host_in - from.host_in, ns),
                CoreBench::megabytes_per_second(to.host_out - from.host_out, ns),
                CoreBench::megabytes_per_second(to.drive_in - from.drive_in, ns),
                CoreBench::megabytes_per_second(to.drive_out - from.drive_out, ns));
  env.note(text);
}

// Full-stripe writes of four stripes a command, all queued at once, then reads of the same
// blocks. Namespace 1 is RAID 6 6+2; namespace 3, set up here, is RAID 5 7+1 on every member.
void rate_run(Env& env, unsigned stripes, bool assert_target, bool raid6, bool reads) {
  CoreBench& bench = CoreBench::get();
  if (!bench.start(env)) return;
  standard_volumes(env, bench);
  unsigned nsid = 1;
  if (!raid6) {
    nsid = 3;
    bench.add_volume(env, 3, false, 8, {0, 1, 2, 3, 4, 5, 6, 7}, 0x80000, 4096);
  }
  const unsigned chunks = bench.geometry(nsid).data_chunks();
  const unsigned blocks = 4 * chunks;
  const double total = double(stripes) * chunks * 4096;
  const double target = 276.0;

  CoreBench::RateMark start = bench.mark(env);
  for (unsigned command = 0; command < stripes / 4; command++) bench.write(env, nsid, blocks * command, blocks);
  Progress writes;
  follow(env, bench, writes, [&] { return env.data_payload_bytes(Dir::host_to_core); }, 200000.0 * stripes,
         "every write complete");
  CoreBench::RateMark written = bench.mark(env);
  note_link_counts(env, "writes", start, written);
  report_rate(env, raid6 ? "RAID 6 full-stripe writes" : "RAID 5 full-stripe writes", writes, start.host_in, total,
              1000.0, "MB/s", target, assert_target);

  if (reads) {
    for (unsigned command = 0; command < stripes / 4; command++) bench.read(env, nsid, blocks * command, blocks);
    Progress read_progress;
    follow(env, bench, read_progress, [&] { return env.data_payload_bytes(Dir::core_to_host); },
           200000.0 * stripes, "every read complete");
    CoreBench::RateMark read = bench.mark(env);
    note_link_counts(env, "reads", written, read);
    report_rate(env, raid6 ? "RAID 6 full-stripe reads" : "RAID 5 full-stripe reads", read_progress,
                written.host_out, total, 1000.0, "MB/s", target, assert_target);
  }
  bench.finish(env);
}

RegisterScenario rate_short(Scenario{"core_rate_sample", "core", "throughput of a short full-stripe burst (reported)",
                                     6000, core_attach(BenchOptions{kAssumedDriveLatencyPs}),
                                     [](Env& env) { rate_run(env, 8, false, true, true); }});
RegisterScenario rate_long(Scenario{"core_rate_full_stripe", "core",
                                    "RAID 6 full-stripe write and read at 95% of the host payload rate", 80000,
                                    core_attach(BenchOptions{kAssumedDriveLatencyPs}),
                                    [](Env& env) { rate_run(env, 256, true, true, true); }});
RegisterScenario rate_raid5(Scenario{"core_rate_raid5_full_stripe", "core",
                                     "RAID 5 7+1 full-stripe writes at 95% of the host payload rate", 40000,
                                     core_attach(BenchOptions{kAssumedDriveLatencyPs}),
                                     [](Env& env) { rate_run(env, 160, true, false, false); }});

// 4 KiB RAID 6 writes with eight in flight, against 45,000 a second
RegisterScenario small_writes(Scenario{
    "core_rate_small_write", "core", "OP-4, BU-2: 4 KiB RAID 6 writes a second with the assumed drive latency",
    40000, core_attach(BenchOptions{kAssumedDriveLatencyPs}), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      standard_volumes(env, bench);
      const unsigned total = 800;
      unsigned sent = 0;
      Progress done;
      CoreBench::RateMark start = bench.mark(env);
      // consecutive writes land 7 blocks apart, so each has a stripe of its own
      while (sent < total) {
        if (bench.open() < 8) {
          bench.write(env, 1, (sent * 7) % 24000, 1);
          sent++;
          continue;
        }
        env.wait_ns(200);
        bench.poll(env);
        done.time_ns.push_back(env.now_ns());
        done.amount.push_back(sent - bench.open());
      }
      follow(env, bench, done, [&] { return double(sent - bench.open()); }, 4000000, "every write complete");
      note_link_counts(env, "small writes", start, bench.mark(env));
      report_rate(env, "4 KiB RAID 6 writes with 8 in flight and 20 us drive latency", done, 0, total, 1e9,
                  "writes/s", 45000, true);
      bench.finish(env);
    }});

// 4 KiB RAID 6 writes with 16 open, each on a random chunk of a stripe 1 to 3 stripes past
// the one before, with 8 frames of credit per class at the drive bridge. The window
// starts 150 us after the first write, so the start-up ramp is left out.
RegisterScenario small_writes_random(Scenario{
    "core_rate_small_write_random", "core",
    "OP-4, BU-2: 4 KiB RAID 6 writes at random stripes with 16 open, 20 us drive latency, 8 frames of credit", 12000,
    core_attach(BenchOptions{kAssumedDriveLatencyPs, hba::InFlightPolicy::carry_out, 8}), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      standard_volumes(env, bench);
      std::uniform_int_distribution<unsigned> step(1, 3), chunk(0, 5);
      const double warm_up_ns = 150000, window_ns = 4e6, target = 45000;
      unsigned sent = 0;
      uint64_t stripe = 0;
      double first = env.now_ns();
      std::optional<CoreBench::RateMark> start;
      unsigned done_at_start = 0;
      while (true) {
        bench.poll(env);
        unsigned done = sent - static_cast<unsigned>(bench.open());
        if (!start && env.now_ns() - first >= warm_up_ns) {
          start = bench.mark(env);
          done_at_start = done;
        }
        if (start && env.now_ns() - start->time_ns >= window_ns) {
          CoreBench::RateMark end = bench.mark(env);
          double ns = end.time_ns - start->time_ns;
          double rate = (done - done_at_start) / ns * 1e9;
          double drive_in = CoreBench::megabytes_per_second(end.drive_in - start->drive_in, ns);
          double drive_out = CoreBench::megabytes_per_second(end.drive_out - start->drive_out, ns);
          char text[320];
          std::snprintf(text, sizeof text,
                        "4 KiB RAID 6 writes at random stripes: %.0f writes/s (%u in %.1f us from %.1f us), target "
                        "%.0f; drive payload in %.1f MB/s and out %.1f MB/s, %.1f%% and %.1f%% of the 600 MB/s wire",
                        rate, done - done_at_start, ns / 1000, (start->time_ns - first) / 1000, target, drive_in,
                        drive_out, drive_in / 6, drive_out / 6);
          env.note(text);
          env.check(rate >= target, "4 KiB RAID 6 writes at random stripes at " + std::to_string(rate) +
                                        " a second, target 45,000");
          break;
        }
        if (bench.open() < 16) {
          stripe = (stripe + step(env.random())) % 700;
          bench.write(env, 1, stripe * 6 + chunk(env.random()), 1);
          sent++;
          continue;
        }
        env.wait_ns(200);
      }
      bench.wait_done(env, 1000000, "every write complete");
      bench.finish(env);
    }});

}  // namespace
}  // namespace tb
