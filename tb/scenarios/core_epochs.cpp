// Core bench: drive epochs after bridge resets and cable pulls, loss behind read data, PLL lock loss
#include <cstdio>
#include <random>
#include <vector>

#include "core_bench.hpp"

namespace tb {
namespace {

using hba::Status;

constexpr uint16_t kId = 0x0000;
constexpr uint16_t kSideband = 0x000C;
constexpr uint16_t kTime = 0x001C;
constexpr uint16_t kCmdOccupancy = 0x0320;
constexpr uint16_t kLockStatus = 0x0500;
constexpr uint16_t kLockErrors = 0x0504;
constexpr uint32_t kManagementId = 0x48424D01;

unsigned drive_epoch_of(uint32_t status) { return (status >> 8) & 7; }
unsigned host_epoch_of(uint32_t status) { return (status >> 12) & 7; }

// the QREPs the drive bridge queued, by epoch named
struct QuiesceLog : hba::DriveObserver {
  std::vector<unsigned> epochs;
  void quiesce_reported(uint8_t epoch, uint64_t) override { epochs.push_back(epoch); }
};

QuiesceLog& quiesce_log(CoreBench& bench) {
  static QuiesceLog log;
  static bool added = false;
  if (!added) bench.drive().add_observer(&log);
  added = true;
  return log;
}

// A register read that may go unanswered while a link recovers; no failure is counted.
std::optional<uint32_t> try_read(Env& env, CoreBench& bench, uint16_t address, double timeout_ns) {
  unsigned request = bench.post_register_read(address);
  for (double start = env.now_ns(); env.now_ns() - start < timeout_ns;) {
    env.wait_ns(200);
    std::optional<hba::RegisterResponse> response = bench.host().take_register_response(request);
    if (response && !response->error) return response->data;
    if (response) return std::nullopt;
  }
  return std::nullopt;
}

// Polls STATUS until both links are up and nothing holds the command path. A path that
// stays held fails with the last value read.
bool wait_path_free(Env& env, CoreBench& bench, double timeout_ns, const std::string& when) {
  uint32_t status = 0;
  bool answered = false;
  for (double start = env.now_ns(); env.now_ns() - start < timeout_ns; env.wait_ns(2000)) {
    std::optional<uint32_t> result = try_read(env, bench, reg::kCmdStatus, 20000);
    answered = answered || result.has_value();
    if (!result) continue;
    status = *result;
    if ((status & 0x1F) == 0x03) {
      env.check(true, "STATUS " + hex(status) + " " + when);
      return true;
    }
  }
  std::string held;
  if (status & 0x04) held += ", waiting for a quiesce report";
  if (status & 0x08) held += ", waiting for the reset flush";
  if (status & 0x10) held += ", waiting for the epochs to move";
  if ((status & 0x03) != 0x03) held += ", a link down";
  env.fail(answered ? "STATUS " + hex(status) + " for " + std::to_string(static_cast<long>(timeout_ns / 1000)) +
                          " us " + when + held
                    : "no STATUS read answered " + when);
  return false;
}

void check_occupancy_free(Env& env, CoreBench& bench, const std::string& when) {
  uint32_t occupancy = bench.read_register(env, kCmdOccupancy);
  env.check((occupancy & 0x7F) == 0 && ((occupancy >> 8) & 0x7F) == 0 && ((occupancy >> 16) & 0x3F) == 32 &&
                (occupancy >> 23) == 256,
            "no parent or operation open and every slot and child free " + when + " (OCCUPANCY " + hex(occupancy) +
                ")");
}

// a one-block read and a read-modify-write, both expected to succeed
void new_commands(Env& env, CoreBench& bench, uint64_t stripe, const std::string& when) {
  bench.expect_status(bench.read(env, 1, stripe * 6 + 1, 1), Status::success);
  bench.expect_status(bench.write(env, 1, stripe * 6 + 3, 1), Status::success);
  bench.wait_done(env, 200000, "a read and a write " + when);
}

// Case a: the drive bridge leaves reset after the power-on hold, takes the core's first
// epoch and sends no QREP. The path must give descriptors all the same.
RegisterScenario power_up(Scenario{
    "core_epoch_power_up", "core", "drive bridge fresh from reset sends no QREP at power-up, a read then completes",
    700, core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      QuiesceLog& log = quiesce_log(bench);
      if (!bench.power_up(env)) return;
      env.check(bench.drive().counters().resets == 1 && !bench.drive().in_reset(),
                "the drive bridge was held in reset and released");
      env.check(env.pins().host_bridge_rst_n && env.pins().drive_bridge_rst_n, "bridge resets released");
      uint32_t status = bench.read_register(env, reg::kCmdStatus);
      env.check(drive_epoch_of(status) == bench.drive().link().epoch(),
                "the drive bridge took the core's epoch " + std::to_string(drive_epoch_of(status)));
      wait_path_free(env, bench, 60000, "after bring-up");
      env.check(log.epochs.empty(), "the drive bridge sent no QREP");

      if (!standard_volumes(env, bench)) return;
      uint16_t cid = bench.read(env, 1, 6 * 20 + 2, 1);
      bench.expect_status(cid, Status::success);
      bench.wait_done(env, 100000, "the first read after power-up");
      env.check(!bench.drive().descriptors().empty(), "the read's descriptor reached the drive bridge");
      check_occupancy_free(env, bench, "after the first read");
      bench.finish(env);
    }});

// Case b: SIDEBAND bit 1 holds the drive bridge in reset for 20 us. The link is lost, and
// the bridge comes back with no epoch, takes the current one and sends no QREP.
RegisterScenario bridge_hold(Scenario{
    "core_epoch_bridge_hold", "core", "drive bridge held by SIDEBAND for 20 us, no QREP after it, commands go on", 900,
    core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      QuiesceLog& log = quiesce_log(bench);
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      new_commands(env, bench, 30, "before the hold");
      unsigned epoch = drive_epoch_of(bench.read_register(env, reg::kCmdStatus));
      size_t reports = log.epochs.size();

      RegisterResult hold = register_write(env, bench.host(), kSideband, 0x2);
      env.check(hold.answered && !hold.error, "SIDEBAND bit 1 set");
      env.wait_ns(200);
      env.check(!env.pins().drive_bridge_rst_n && bench.drive().in_reset(), "drive bridge held in reset");
      env.wait_ns(20000);
      RegisterResult release = register_write(env, bench.host(), kSideband, 0);
      env.check(release.answered && !release.error, "SIDEBAND cleared");
      env.wait_ns(200);
      env.check(env.pins().drive_bridge_rst_n && !bench.drive().in_reset(), "drive bridge released");
      if (!wait_links_up(env)) return;
      env.check(log.epochs.size() == reports, "the drive bridge sent no QREP after its reset");

      wait_path_free(env, bench, 150000, "after the drive bridge's reset");
      uint32_t status = bench.read_register(env, reg::kCmdStatus);
      env.check(drive_epoch_of(status) != epoch, "the drive link moved on from epoch " + std::to_string(epoch));
      new_commands(env, bench, 31, "after the drive bridge's reset");
      check_occupancy_free(env, bench, "after the drive bridge's reset");
      bench.finish(env);
    }});

void pull_drive_cable(Env& env) {
  env.set_bridge_clock(Link::drive, false);
  env.set_core_to_bridge(Link::drive, false);
}

void plug_drive_cable(Env& env) {
  env.set_core_to_bridge(Link::drive, true);
  env.set_bridge_clock(Link::drive, true);
}

// Pulls the cable out of the link up in `epoch`. The bridge hears of the loss only when
// the cable is back, so the model is told as soon as the core's own training blocks show
// the next epoch.
void pull_drive_cable(Env& env, CoreBench& bench, unsigned epoch) {
  pull_drive_cable(env);
  const unsigned next = (epoch + 1) & 7;
  if (env.wait_until([&] { return env.wire_epoch(Dir::core_to_drive) == next; }, 10000,
                     "the core's training blocks in epoch e+1"))
    bench.model().epoch_changed(static_cast<uint8_t>(epoch), static_cast<uint8_t>(next),
                                static_cast<uint64_t>(env.now_ps()));
}

// Case c: the drive cable is pulled both ways, so the bridge neither sends nor hears. We
// declare the loss (e+1), the training limit moves us on to e+2, and the cable goes back.
// The bridge never saw e+1 and reports QREP(e), which covers every child of before.
RegisterScenario cable_pull(Scenario{
    "core_epoch_cable_pull", "core",
    "drive cable pulled both ways past the training limit, QREP of the old epoch, open commands not ready", 1200,
    core_attach(BenchOptions{kAssumedDriveLatencyPs, hba::InFlightPolicy::carry_out}), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      QuiesceLog& log = quiesce_log(bench);
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      unsigned epoch = drive_epoch_of(bench.read_register(env, reg::kCmdStatus));
      size_t reports = log.epochs.size();

      // three reads and a read-modify-write, every child still at its member
      size_t descriptors = bench.drive().descriptors().size();
      std::vector<uint16_t> open;
      for (uint64_t stripe : {40, 41, 42}) open.push_back(bench.read(env, 1, stripe * 6 + stripe % 6, 1));
      open.push_back(bench.write(env, 1, 43 * 6 + 2, 1));
      for (uint16_t cid : open) bench.expect_status(cid, Status::not_ready);
      env.wait_until([&] { return bench.drive().descriptors().size() >= descriptors + 6; }, 50000,
                     "the six read children at the drive bridge");
      env.wait_ns(1000);

      pull_drive_cable(env, bench, epoch);
      const unsigned target = (epoch + 2) & 7;
      unsigned now = epoch;
      double pulled = env.now_ns();
      while (now != target && env.now_ns() - pulled < 150000) {
        env.wait_ns(2000);
        std::optional<uint32_t> result = try_read(env, bench, reg::kCmdStatus, 20000);
        if (result) now = drive_epoch_of(*result);
      }
      env.check(now == target, "the core in epoch e+2 after the training limit, now " + std::to_string(now));
      env.note("drive epoch " + std::to_string(now) + " after " + std::to_string((env.now_ns() - pulled) / 1000) +
               " us without the cable");
      env.wait_ns(5000);
      plug_drive_cable(env);
      env.wait_until([&] { return bench.drive().link().epoch() == target; }, 50000, "the drive bridge taking e+2");
      if (!wait_links_up(env)) return;
      env.check(log.epochs.size() == reports + 1 && log.epochs.back() == epoch,
                "the drive bridge reported QREP(" + std::to_string(epoch) + ") for the epoch it last saw");

      wait_path_free(env, bench, 150000, "after the cable went back");
      bench.wait_done(env, 200000, "commands open at the pull");
      new_commands(env, bench, 44, "after the cable went back");
      check_occupancy_free(env, bench, "after the cable went back");
      bench.finish(env);
    }});

// Two one-block reads and two one-block RAID 6 writes on four stripes, given once the
// bridge holds the reads and the six old-data reads of the writes.
void open_at_bridge(Env& env, CoreBench& bench, const std::vector<uint64_t>& stripes) {
  size_t descriptors = bench.drive().descriptors().size();
  std::vector<uint16_t> open;
  open.push_back(bench.read(env, 1, stripes[0] * 6 + 1, 1));
  open.push_back(bench.read(env, 1, stripes[1] * 6 + 4, 1));
  open.push_back(bench.write(env, 1, stripes[2] * 6 + 2, 1));
  open.push_back(bench.write(env, 1, stripes[3] * 6 + 5, 1));
  for (uint16_t cid : open) bench.expect_status(cid, Status::not_ready);
  env.wait_until([&] { return bench.drive().descriptors().size() >= descriptors + 8; }, 50000,
                 "two read children and six old-data reads at the drive bridge");
  env.wait_ns(1000);
}

// Follows the core's training blocks with the cable out until the drive epoch has moved
// `moves` times and shows `target`.
bool wait_epoch_moves(Env& env, unsigned moves, unsigned target, double timeout_ns) {
  unsigned seen = env.wire_epoch(Dir::core_to_drive), made = 0;
  double start = env.now_ns();
  while (env.now_ns() - start < timeout_ns) {
    env.wait_ns(500);
    unsigned now = env.wire_epoch(Dir::core_to_drive);
    made += (now - seen) & 7;
    seen = now;
    if (made >= moves && now == target) {
      env.note("drive epoch " + std::to_string(now) + " after " + std::to_string(made) + " moves in " +
               std::to_string((env.now_ns() - start) / 1000) + " us");
      return true;
    }
  }
  env.fail("drive epoch " + std::to_string(seen) + " after " + std::to_string(made) + " moves, expected " +
           std::to_string(target) + " after " + std::to_string(moves));
  return false;
}

// The cable goes back 1 to 20 us after the epoch came round, as the filed case has it.
void plug_after_random_wait(Env& env) {
  double wait_ns = std::uniform_real_distribution<double>(1000.0, 20000.0)(env.random());
  env.note("cable back " + std::to_string(wait_ns / 1000) + " us after the epoch came round");
  env.wait_ns(wait_ns);
  plug_drive_cable(env);
}

// After the cable went back: a QREP that covers `lost`, the path free, the open commands
// ended, then a read and a read-modify-write on each stripe of before, the blocks of every
// write read back, and nothing left held.
void after_lap(Env& env, CoreBench& bench, QuiesceLog& log, size_t reports, unsigned lost,
               std::vector<unsigned> covering, const std::vector<uint64_t>& stripes) {
  if (!wait_links_up(env)) return;
  env.wait_until([&] { return log.epochs.size() > reports; }, 100000, "a QREP after the cable went back");
  if (log.epochs.size() > reports) {
    unsigned reported = log.epochs[reports];
    env.note("QREP(" + std::to_string(reported) + ") after the cable went back");
    bool covers = false;
    for (unsigned epoch : covering) covers = covers || reported == epoch;
    env.check(covers, "the drive bridge reported QREP(" + std::to_string(reported) + "), which covers epoch " +
                          std::to_string(lost));
  }
  if (!wait_path_free(env, bench, 150000, "after the cable went back")) {
    bench.wait_done(env, 50000, "commands open at the pull");
    return;
  }
  std::optional<uint32_t> status = try_read(env, bench, reg::kCmdStatus, 20000);
  if (status) env.note("drive epoch " + std::to_string(drive_epoch_of(*status)) + " once the path was free");
  bench.wait_done(env, 100000, "commands open at the pull");

  for (uint64_t stripe : stripes) {
    bench.expect_status(bench.read(env, 1, stripe * 6 + 1, 1), Status::success);
    bench.expect_status(bench.write(env, 1, stripe * 6 + 3, 1), Status::success);
  }
  bench.wait_done(env, 300000, "reads and writes on the stripes of before");
  for (uint64_t stripe : stripes) bench.expect_status(bench.read(env, 1, stripe * 6 + 3, 1), Status::success);
  bench.expect_status(bench.read(env, 1, stripes[2] * 6 + 2, 1), Status::success);
  bench.expect_status(bench.read(env, 1, stripes[3] * 6 + 5, 1), Status::success);
  bench.wait_done(env, 300000, "the written blocks and those of the failed writes read back");
  for (uint64_t stripe : stripes) bench.check_stripe(env, 1, stripe);
  check_occupancy_free(env, bench, "after the cable went back");
  uint32_t locks = bench.read_register(env, kLockStatus);
  uint32_t lock_errors = bench.read_register(env, kLockErrors);
  env.check((locks & 0x7F) == 0 && ((locks >> 16) & 0x7F) == 0 && (lock_errors & 0xFFFF) == 0,
            "no lock held or waiting and no lock error (" + hex(locks) + ", " + hex(lock_errors) + ")");
  bench.finish(env);
}

// Fault case: the cable stays out through eight training time-outs, so the drive epoch
// comes round to e, in which the children were given, and the bridge still holds e.
RegisterScenario cable_lap(Scenario{
    "core_epoch_cable_lap", "core",
    "drive cable out until the drive epoch comes round to the one the open children were given in, QREP of it", 3000,
    core_attach(BenchOptions{kAssumedDriveLatencyPs, hba::InFlightPolicy::carry_out}), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      QuiesceLog& log = quiesce_log(bench);
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      const unsigned epoch = drive_epoch_of(bench.read_register(env, reg::kCmdStatus));
      const std::vector<uint64_t> stripes{100, 101, 102, 103};
      open_at_bridge(env, bench, stripes);
      size_t reports = log.epochs.size();

      pull_drive_cable(env, bench, epoch);
      if (!wait_epoch_moves(env, 7, epoch, 1200000)) return;
      env.check(bench.drive().link().epoch() == epoch, "the drive bridge still holds epoch " + std::to_string(epoch));
      plug_after_random_wait(env);
      after_lap(env, bench, log, reports, epoch, {epoch}, stripes);
    }});

// Turns the held report off once the bridge sees the epoch after `later`, so that only
// the report of the epoch before it is held.
struct QuiesceRelease : hba::DriveObserver {
  hba::DriveBridge* bridge = nullptr;
  unsigned later = 0;
  bool armed = false;
  void epoch_changed(uint8_t old_epoch, uint8_t, uint64_t) override {
    if (armed && old_epoch == later) {
      armed = false;
      bridge->delay_next_quiesce(0);
    }
  }
};

// The same for an epoch after e. The link comes up in e+1 with nothing given, and the
// bridge's QREP(e) is held back until the link is lost again, so the bridge holds e+1.
// The cable then stays out until the drive epoch comes round to e+1.
RegisterScenario cable_lap_later(Scenario{
    "core_epoch_cable_lap_later", "core",
    "drive link up in e+1 without a QREP, lost again, cable out until the epoch comes round to e+1", 3000,
    core_attach(BenchOptions{kAssumedDriveLatencyPs, hba::InFlightPolicy::carry_out}), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      QuiesceLog& log = quiesce_log(bench);
      static QuiesceRelease release;
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      const unsigned epoch = drive_epoch_of(bench.read_register(env, reg::kCmdStatus));
      const unsigned later = (epoch + 1) & 7;
      const std::vector<uint64_t> stripes{110, 111, 112, 113};
      open_at_bridge(env, bench, stripes);
      size_t reports = log.epochs.size();

      // held for far longer than the run
      bench.drive().delay_next_quiesce(1'000'000'000'000ull);
      pull_drive_cable(env, bench, epoch);
      env.wait_ns(5000);
      plug_drive_cable(env);
      if (!wait_links_up(env)) return;
      env.wait_until([&] { return bench.drive().link().epoch() == later; }, 50000, "the drive bridge taking e+1");
      bench.wait_done(env, 100000, "commands open at the first pull");
      uint32_t status = 0;
      for (double start = env.now_ns(); env.now_ns() - start < 50000 && (status & 3) != 3; env.wait_ns(2000)) {
        std::optional<uint32_t> result = try_read(env, bench, reg::kCmdStatus, 20000);
        if (result) status = *result;
      }
      env.check((status & 7) == 7 && drive_epoch_of(status) == later,
                "both links up in e+1 and the path waiting for a quiesce report (STATUS " + hex(status) + ")");
      env.check(log.epochs.size() == reports, "no QREP while the report is held");

      release.bridge = &bench.drive();
      release.later = later;
      release.armed = true;
      bench.drive().add_observer(&release);
      pull_drive_cable(env);
      if (!wait_epoch_moves(env, 8, later, 1200000)) return;
      env.check(bench.drive().link().epoch() == later, "the drive bridge still holds epoch " + std::to_string(later));
      env.check(log.epochs.size() == reports, "no QREP before the cable went back");
      plug_after_random_wait(env);
      after_lap(env, bench, log, reports, epoch, {epoch, later}, stripes);
    }});

// The drive bridge's forwarded clock stops `offset` ns after the last DCPL of a command has
// left it, for 3 us, while the read data ahead of that DCPL still waits in the core's
// receive buffer (it drains at 400 MB/s against 582 MB/s on the wire).
void stop_behind_completion(Env& env, CoreBench& bench, uint64_t completions, double offset_ns) {
  env.wait_until([&] { return env.frames(Dir::drive_to_core, 0xD) >= completions; }, 200000,
                 "the command's last DCPL at the pins");
  env.wait_ns(offset_ns);
  env.set_bridge_clock(Link::drive, false);
  env.wait_ns(3000);
  env.set_bridge_clock(Link::drive, true);
  wait_links_up(env);
}

RegisterScenario read_tail(Scenario{
    "core_drive_loss_read_tail", "core",
    "drive clock stops 0.1 to 0.5 us after a read's DCPL with its data still buffered, the read completes", 900,
    core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      uint64_t stripe = 60;
      for (double offset : {100.0, 300.0, 500.0}) {
        if (!wait_path_free(env, bench, 150000, "before the next read")) break;
        uint64_t completions = env.frames(Dir::drive_to_core, 0xD) + 1;
        uint16_t cid = bench.read(env, 1, stripe * 6 + 4, 1);
        bench.allow_status(cid, Status::not_ready);
        stop_behind_completion(env, bench, completions, offset);
        std::string what = "the read cut " + std::to_string(static_cast<int>(offset)) + " ns after its DCPL";
        bench.wait_done(env, 150000, what);
        check_occupancy_free(env, bench, "after " + what);
        stripe++;
      }
      if (wait_path_free(env, bench, 150000, "after the losses")) new_commands(env, bench, stripe, "after the losses");
      bench.finish(env);
    }});

// The same behind the old-data reads of a one-block RAID 6 write. The write descriptor of
// a position is queued once its old block has landed, and its data waits for the whole
// stripe, so here the operation still holds the writes of the blocks that landed first.
RegisterScenario rmw_tail(Scenario{
    "core_drive_loss_rmw_tail", "core",
    "drive clock stops 0.1 to 0.5 us after the old-data reads of a read-modify-write have completed", 1000,
    core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      uint64_t stripe = 70;
      for (double offset : {100.0, 300.0, 500.0}) {
        if (!wait_path_free(env, bench, 150000, "before the next write")) break;
        uint64_t completions = env.frames(Dir::drive_to_core, 0xD) + 3;
        uint16_t cid = bench.write(env, 1, stripe * 6 + 2, 1);
        bench.allow_status(cid, Status::not_ready);
        stop_behind_completion(env, bench, completions, offset);
        std::string what = "the write cut " + std::to_string(static_cast<int>(offset)) + " ns after its old-data reads";
        bench.wait_done(env, 150000, what);
        env.check(bench.status_of(cid) != 0xFFFF, what + " completed");
        check_occupancy_free(env, bench, "after " + what);

        if (!wait_path_free(env, bench, 150000, "after " + what)) break;
        bench.write(env, 1, stripe * 6 + 5, 1);
        bench.wait_done(env, 150000, "the stripe written again");
        bench.check_stripe(env, 1, stripe);
        stripe++;
      }
      bench.finish(env);
    }});

// The 100 MHz reference stops for 5 us, so both PLLs lose lock and relock. The bridges
// keep their epochs and sequence numbers, so both links must come back in new epochs.
RegisterScenario pll_lock(Scenario{
    "core_pll_lock_loss", "core",
    "reference stopped 5 us with commands open, both PLLs relock, links in new epochs, registers and commands again",
    1200, core_attach(BenchOptions{kAssumedDriveLatencyPs, hba::InFlightPolicy::carry_out}), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      uint32_t status = bench.read_register(env, reg::kCmdStatus);
      unsigned host_epoch = host_epoch_of(status), drive_epoch = drive_epoch_of(status);

      std::vector<uint16_t> open;
      open.push_back(bench.read(env, 1, 80 * 6 + 1, 1));
      open.push_back(bench.read(env, 1, 81 * 6, 6));
      open.push_back(bench.write(env, 1, 82 * 6 + 4, 1));
      open.push_back(bench.write(env, 1, 83 * 6, 6));
      for (uint16_t cid : open)
        for (Status allowed : {Status::not_ready, Status::internal, Status::aborted, Status::data_transfer})
          bench.allow_status(cid, allowed);
      env.wait_ns(8000);
      uint32_t time_before = bench.read_register(env, kTime);

      env.set_reference_clock(false);
      env.wait_ns(5000);
      env.set_reference_clock(true);
      double restarted = env.now_ns();
      env.wait_until([&] { return !env.link_up(Dir::core_to_host) && !env.link_up(Dir::core_to_drive); }, 30000,
                     "both core transmitters training again");
      if (!wait_links_up(env)) return;
      env.note("links up " + std::to_string((env.now_ns() - restarted) / 1000) + " us after the reference came back");

      // register reads answered, and the mgmt reset of the lock loss restarted TIME
      RegisterResult id = register_read(env, bench.host(), kId, 100000);
      env.check(id.answered && id.data == kManagementId, "ID read after the relock: " + hex(id.data));
      RegisterResult time = register_read(env, bench.host(), kTime, 50000);
      double since_us = (env.now_ns() - restarted) / 1000;
      env.check(time.answered && time.data <= since_us + 1,
                "TIME restarted by the lock loss: " + std::to_string(time.data) + " us, " + std::to_string(since_us) +
                    " us after the reference came back and " + std::to_string(time_before) + " us before it stopped");

      wait_path_free(env, bench, 200000, "after the relock");
      // the bridges take the epoch of the blocks they receive
      env.check(bench.host().link().epoch() != host_epoch,
                "the host link moved on from epoch " + std::to_string(host_epoch));
      env.check(bench.drive().link().epoch() != drive_epoch,
                "the drive link moved on from epoch " + std::to_string(drive_epoch));
      std::optional<uint32_t> after = try_read(env, bench, reg::kCmdStatus, 20000);
      env.check(after && host_epoch_of(*after) == bench.host().link().epoch() &&
                    drive_epoch_of(*after) == bench.drive().link().epoch(),
                "STATUS gives the bridges' epochs");

      // commands the host bridge forgot at its new epoch never complete; the rest must
      env.wait_until([&] { return bench.host().open_commands() == 0; }, 100000, "host bridge forgetting its commands");
      size_t lost = bench.forget_lost(env);
      env.note(std::to_string(lost) + " of " + std::to_string(open.size()) + " commands lost with the host link");
      bench.wait_done(env, 200000, "commands open at the lock loss");
      env.wait_until([&] { return bench.drive().open_children() == 0; }, 200000, "old children ended at the bridge");
      new_commands(env, bench, 84, "after the relock");
      check_occupancy_free(env, bench, "after the relock");
      bench.finish(env);
    }});

}  // namespace
}  // namespace tb
