// Core bench: status, reset, latency and counter cases seen at the pins
#include <cstdio>
#include <memory>

#include "core_bench.hpp"

namespace tb {
namespace {

using hba::Status;

constexpr uint16_t kScratch = 0x0004;
constexpr uint16_t kCmdOccupancy = 0x0320;
constexpr uint16_t kCmdBadFrames = 0x0344;
constexpr uint16_t kLinkState = 0x00;
constexpr uint16_t kLinkLaneErrLow = 0x10;
constexpr uint16_t kLinkLaneErrHigh = 0x14;

constexpr unsigned kRegreq = 0x3;
constexpr unsigned kCmd = 0x2;
constexpr unsigned kRdata = 0x6;
constexpr unsigned kDwdata = 0xB;

auto read_on(unsigned member, uint64_t stripe) {
  return [member, stripe](const hba::Descriptor& desc) {
    return desc.opcode == hba::kOpRead && desc.member == member && desc.stripe == stripe;
  };
}

void bridge_violations(Env& env, CoreBench& bench) {
  for (const std::string& text : bench.host().violations()) env.fail("host bridge: " + text);
  for (const std::string& text : bench.drive().violations()) env.fail("drive bridge: " + text);
  env.check(bench.host().violations().empty() && bench.drive().violations().empty(), "no bridge protocol violation");
}

bool all_free(uint32_t occupancy) {
  return (occupancy & 0x7F) == 0 && ((occupancy >> 8) & 0x7F) == 0 && ((occupancy >> 16) & 0x3F) == 32 &&
         (occupancy >> 23) == 256;
}

// Read status on a double-bit error. The slot of a one-block read is not visible at the
// pins, so each try arms INJECT for one bank, holds the read's DCPL once its data has
// landed, and looks at INJECT: when the armed bit has cleared, the chunk took the flips.
RegisterScenario read_double_bit(Scenario{
    "core_read_double_bit", "core",
    "double-bit error in the chunk of a one-block read on an idle RAID 6 set: read error, no RDATA", 1500,
    core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      const Geometry& g = bench.geometry(1);
      bool hit = false;

      for (unsigned bank = 0; bank < 8 && !hit; bank++) {
        const uint64_t stripe = 160 + bank;
        Place d = data_place(g, stripe, 2);
        uint32_t inject = (1u << 31) | (bank << 16) | (1u << 15) | (9u << 8) | (1u << 7) | 2u;
        RegisterResult armed = register_write(env, bench.host(), reg::kDataInject, inject);
        env.check(armed.answered && !armed.error, "injection armed for bank " + std::to_string(bank));

        bench.drive().hold_completion(read_on(d.member, stripe));
        uint64_t rdata = env.frames(Dir::core_to_host, kRdata);
        uint16_t cid = bench.read(env, 1, stripe * 6 + 2, 1);
        bench.allow_status(cid, Status::read_error);
        if (!env.wait_until([&] { return bench.drive().completion_hold().taken; }, 50000, "the read's DCPL held"))
          break;
        env.wait_ns(3000);

        hit = (bench.read_register(env, reg::kDataInject) >> 31) == 0;
        if (hit) {
          bench.model().expect_op_failure(cid, stripe, Status::read_error);
          bench.expect_status(cid, Status::read_error);
        } else {
          register_write(env, bench.host(), reg::kDataInject, 0);
        }
        bench.drive().release_completion();
        bench.wait_done(env, 100000, "the one-block read");
        if (!hit) {
          env.check(bench.status_of(cid) == 0, "read with its chunk outside bank " + std::to_string(bank) + " succeeded");
          continue;
        }

        env.note("the read's chunk took the flips in bank " + std::to_string(bank));
        uint64_t sent = env.frames(Dir::core_to_host, kRdata) - rdata;
        env.check(bench.status_of(cid) == static_cast<uint16_t>(Status::read_error),
                  "read with a double-bit error completed with " + hba::status_text(bench.status_of(cid)) +
                      ", expected read error");
        env.check(sent == 0, std::to_string(sent) + " RDATA frames for the read with the double-bit error");
        env.check(bench.read_register(env, reg::kDataEccUncorrected + 4 * bank) >= 1,
                  "bank " + std::to_string(bank) + " counted the double-bit error");
      }
      env.check(hit, "a read's chunk took the flips in one of the eight banks");
      bench.finish(env);
    }});

// RESET bit 4 while the DWDATA frames of two full-stripe writes leave. After the recovery a
// one-block read must complete, and its descriptor must leave after the QREP.
RegisterScenario reset_buf_write_data(Scenario{
    "core_reset_buf_write_data", "core",
    "buf_clk reset by register while DWDATA frames leave, then a one-block read", 3000, core_attach(),
    [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      const unsigned buf = 1u << static_cast<unsigned>(Domain::buf);
      unsigned point = 0;

      for (double offset : {0.0, 500.0, 1000.0, 1500.0}) {
        std::string at = " (reset " + std::to_string(static_cast<int>(offset)) + " ns after the second DWDATA)";
        uint64_t frames = env.frames(Dir::core_to_drive, kDwdata);
        for (unsigned i = 0; i < 2; i++) {
          uint16_t cid = bench.write(env, 1, (170 + 2 * point + i) * 6, 6);
          for (Status status : {Status::internal, Status::not_ready, Status::aborted, Status::data_transfer,
                                Status::write_fault})
            bench.allow_status(cid, status);
        }
        if (!env.wait_until([&] { return env.frames(Dir::core_to_drive, kDwdata) >= frames + 2; }, 200000,
                            "the second DWDATA frame on the wire" + at))
          break;
        env.wait_ns(offset);

        uint64_t host_epochs = env.epoch_changes(Link::host);
        uint64_t drive_epochs = env.epoch_changes(Link::drive);
        uint64_t reports = bench.drive().counters().quiesce_reports;
        uint64_t left = env.frames(Dir::core_to_drive, kDwdata) - frames;
        bench.post_register_write(reg::kReset, buf);
        env.note(std::to_string(left) + " of 16 DWDATA frames on the wire at the reset" + at);
        env.check(left < 16, "the reset came while DWDATA frames were leaving" + at);
        double reset_ps = env.now_ps();

        env.wait_until(
            [&] { return env.epoch_changes(Link::host) > host_epochs && env.epoch_changes(Link::drive) > drive_epochs; },
            100000, "both links in a new epoch" + at);
        wait_links_up(env);
        env.wait_until([&] { return bench.drive().counters().quiesce_reports > reports; }, 100000,
                       "the QREP for the old epoch" + at);
        env.wait_until([&] { return bench.host().open_commands() == 0; }, 100000, "host bridge forgetting its commands");
        bench.forget_lost(env);

        uint32_t status = 0;
        for (double start = env.now_ns(); env.now_ns() - start < 50000;) {
          status = bench.read_register(env, reg::kCmdStatus);
          if ((status & 0x1C) == 0) break;
          env.wait_ns(1000);
        }
        env.check((status & 0x1F) == 0x03, "STATUS " + hex(status) + " after the recovery" + at);
        env.check(((status >> 8) & 7) == bench.drive().link().epoch() && ((status >> 12) & 7) == bench.host().link().epoch(),
                  "STATUS names the new epochs" + at);
        uint32_t occupancy = 0;
        for (double start = env.now_ns(); env.now_ns() - start < 50000;) {
          occupancy = bench.read_register(env, kCmdOccupancy);
          if (all_free(occupancy)) break;
          env.wait_ns(1000);
        }
        env.check(all_free(occupancy), "OCCUPANCY " + hex(occupancy) + " shows everything free" + at);

        size_t descriptors = bench.drive().descriptors().size();
        uint16_t cid = bench.read(env, 1, (600 + point) * 6 + 1, 1);
        bool done = bench.wait_done(env, 100000, "the one-block read after the buf_clk reset" + at);
        env.check(bench.status_of(cid) == 0, "the read after the reset succeeded" + at);
        const auto& records = bench.drive().descriptors();
        bool after_report = records.size() > descriptors;
        for (size_t i = descriptors; i < records.size(); i++)
          after_report = after_report && records[i].time_ps > bench.drive().last_quiesce_ps() &&
                         records[i].time_ps > reset_ps;
        env.check(after_report, "descriptors of the new epoch leave after the QREP" + at);
        point++;
        // a read that never completes leaves nothing for the end-of-test checks to wait for
        if (!done) return;
      }
      bench.finish(env);
    }});

// Eight SCRATCH reads posted back to back, then a one-block read command behind them on
// the wire. The command must reach its first descriptor within 2 us with no wait of its
// own, and every REGRSP must carry SCRATCH, in order.
RegisterScenario register_ahead(Scenario{
    "core_register_ahead_of_command", "core",
    "eight REGREQ reads back to back, then a one-block read: 2 us cap and REGRSP order", 800, core_attach(),
    [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env) || !standard_volumes(env, bench)) return;
      const uint32_t value = 0x5C7A7C11;
      RegisterResult written = register_write(env, bench.host(), kScratch, value);
      env.check(written.answered && !written.error, "SCRATCH written");
      env.wait_ns(5000);

      // the callback outlives this function, so it owns its record
      auto order = std::make_shared<std::vector<unsigned>>();
      env.on_frame([order](Dir dir, const WireFrame& frame, bool delivered) {
        if (delivered && dir == Dir::host_to_core && (frame.type == kRegreq || frame.type == kCmd) &&
            order->size() < 9)
          order->push_back(frame.type);
      });
      std::vector<unsigned> requests;
      for (int i = 0; i < 8; i++) requests.push_back(bench.post_register_read(kScratch));
      uint16_t cid = bench.read(env, 1, 650 * 6 + 1, 1);
      bench.wait_done(env, 100000, "the one-block read behind the register reads");

      double last_ps = 0;
      for (size_t i = 0; i < requests.size(); i++) {
        std::optional<hba::RegisterResponse> response;
        env.wait_until([&] { return (response = bench.host().take_register_response(requests[i])).has_value(); },
                       50000, "REGRSP " + std::to_string(i));
        if (!response) continue;
        env.check(!response->error && response->address == kScratch && response->data == value,
                  "REGRSP " + std::to_string(i) + " reads " + hex(response->data) + " from " + hex(response->address));
        env.check(response->time_ps > last_ps, "REGRSP " + std::to_string(i) + " in order");
        last_ps = static_cast<double>(response->time_ps);
      }
      env.check(order->size() == 9 && order->back() == kCmd, "the CMD frame came on the wire after the eight REGREQ");

      bool found = false;
      for (const auto& sample : env.latency().samples()) {
        if (sample.cid != cid) continue;
        found = true;
        char text[120];
        std::snprintf(text, sizeof text, "CID %u: %.0f ns from the end of the command to its first descriptor",
                      unsigned{cid}, sample.ns);
        env.note(text);
        env.check(sample.ns <= 2000.0, std::string(text) + ", 2,000 ns allowed");
      }
      env.check(found, "latency of the read measured");
      bench.finish(env);
    }});

// In-doubt table full. Virtual drive 0 (namespace 1) gets 32 one-block writes whose P
// write fails at the drive, which leaves 32 settled marks. A successful write to virtual
// drive 1 must not flag that drive, and its next partial write must be a read-modify-write.
RegisterScenario doubt_full_success(Scenario{
    "core_doubt_full_success", "core",
    "32 settled marks on one virtual drive, then a successful write to another: no DOUBT_FULL bit, RMW after",
    3000, core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      const uint64_t base2 = 0x80000;
      bool ok = bench.add_volume(env, 1, true, 8, {0, 1, 2, 3, 4, 5, 6, 7}, 0x10000, 4096);
      ok = bench.add_volume(env, 2, true, 8, {0, 1, 2, 3, 4, 5, 6, 7}, base2, 256) && ok;
      if (!ok) return;
      bench.prepare(1, 400, 32);
      bench.prepare(2, 0, 16);
      const Geometry& g1 = bench.geometry(1);

      std::vector<uint8_t> p_member(32);
      for (uint64_t i = 0; i < 32; i++) p_member[i] = static_cast<uint8_t>(p_place(g1, 400 + i).member);
      bench.drive().fail_next(
          [p_member](const hba::Descriptor& desc) {
            return desc.opcode == hba::kOpWrite && desc.stripe >= 400 && desc.stripe < 432 &&
                   desc.lba == 0x10000 + desc.stripe && desc.member == p_member[desc.stripe - 400];
          },
          Status::write_fault, 32);
      for (uint64_t batch = 0; batch < 4; batch++) {
        for (uint64_t i = 0; i < 8; i++) {
          uint64_t stripe = 400 + 8 * batch + i;
          uint16_t cid = bench.write(env, 1, stripe * 6 + stripe % 6, 1);
          bench.expect_status(cid, Status::write_fault);
        }
        bench.wait_done(env, 400000, "writes to virtual drive 0 with P failing");
      }
      uint32_t doubt = bench.read_register(env, reg::kCmdDoubt);
      env.check(doubt == 32, "DOUBT reads " + std::to_string(doubt) + " after 32 failed writes, 32 expected");
      env.note("DOUBT_FULL reads " + hex(bench.read_register(env, reg::kCmdDoubtFull)) + " after the failed writes");

      bench.write(env, 2, 5 * 6 + 1, 1);
      bench.wait_done(env, 200000, "a write to virtual drive 1");
      uint32_t full = bench.read_register(env, reg::kCmdDoubtFull);
      env.check((full & 2) == 0, "DOUBT_FULL bit 1 clear after a successful write (reads " + hex(full) + ")");

      const uint64_t stripe = 6;
      size_t first = bench.drive().descriptors().size();
      bench.write(env, 2, stripe * 6 + 2, 1);
      bench.wait_done(env, 200000, "a partial write to virtual drive 1");
      const auto& records = bench.drive().descriptors();
      unsigned reads = 0;
      for (size_t i = first; i < records.size(); i++)
        reads += records[i].desc.opcode == hba::kOpRead && records[i].desc.stripe == stripe &&
                 records[i].desc.lba == base2 + stripe;
      env.check(reads == 3, std::to_string(reads) + " pre-reads for a one-block write to virtual drive 1, "
                            "3 expected for a read-modify-write");
      bench.check_stripe(env, 2, stripe);
      bench.finish(env);
    }});

// Bad frames ending on both command-path inputs in one cycle. Seven WREQ frames from the
// host bridge and seven CPL frames from the drive bridge, both of the wrong direction but
// with a good CRC, reach the front end and the completion input together, four times.
RegisterScenario bad_frames_both(Scenario{
    "core_bad_frames_both_inputs", "core", "bad frames on the host and drive inputs at once: BAD_FRAMES counts each",
    800, core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      uint32_t before = bench.read_register(env, kCmdBadFrames);

      for (int burst = 0; burst < 4; burst++) {
        for (int i = 0; i < 7; i++) {
          hba::Frame host_frame{hba::FrameType::wreq, bench.host().link().epoch(), 0, std::vector<uint32_t>(4, 0)};
          hba::Frame drive_frame{hba::FrameType::cpl, bench.drive().link().epoch(), 0, std::vector<uint32_t>(4, 0)};
          bench.host().link().send(host_frame);
          bench.drive().link().send(drive_frame);
        }
        env.wait_ns(5000);
      }
      env.wait_ns(5000);
      uint32_t counted = bench.read_register(env, kCmdBadFrames) - before;
      env.check(counted == 56, "BAD_FRAMES counted " + std::to_string(counted) + " of 56 bad frames");
      env.check(env.epoch_changes(Link::host) == 0 && env.epoch_changes(Link::drive) == 0, "no link loss");
      bridge_violations(env, bench);
    }});

// LANE_ERR after training on clean lanes, then one bit error on one drive lane while the
// drive link trains again after a loss.
RegisterScenario lane_errors(Scenario{
    "core_lane_errors", "core", "LANE_ERR zero after clean training, non-zero on a lane with one error", 1000,
    core_attach(), [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      uint32_t host_low = bench.read_register(env, reg::kHostLink + kLinkLaneErrLow);
      uint32_t drive_low = bench.read_register(env, reg::kDriveLink + kLinkLaneErrLow);
      uint32_t drive_high = bench.read_register(env, reg::kDriveLink + kLinkLaneErrHigh);
      env.check(host_low == 0, "host LANE_ERR_LOW " + hex(host_low) + " after power-up training on clean lanes");
      env.check(drive_low == 0 && drive_high == 0, "drive LANE_ERR " + hex(drive_high) + " " + hex(drive_low) +
                                                       " after power-up training on clean lanes");

      // drive link loss, then one flipped bit on lane 5 once the core's receiver is past
      // word alignment
      const unsigned lane = 5;
      unsigned epoch = bench.drive().link().epoch();
      env.set_bridge_clock(Link::drive, false);
      env.wait_until([&] { return bench.drive().link().epoch() != epoch; }, 50000, "the drive bridge in a new epoch");
      env.set_bridge_clock(Link::drive, true);
      unsigned step = 0;
      bool placed = false;
      for (double start = env.now_ns(); env.now_ns() - start < 100000 && !placed;) {
        step = (bench.read_register(env, reg::kDriveLink + kLinkState) >> 4) & 7;
        if (step >= 5) break;
        if (step >= 2) {
          env.flip_lane_bit(Dir::drive_to_core, lane);
          placed = true;
        }
      }
      env.note("receiver step " + std::to_string(step) + " when the bit was flipped");
      env.check(placed, "a bit flipped on drive lane 5 between word alignment and the end of training");
      wait_links_up(env);
      env.check(env.lane_flips_done(Dir::drive_to_core) == 1, "one bit flipped on the drive wire");
      drive_low = bench.read_register(env, reg::kDriveLink + kLinkLaneErrLow);
      drive_high = bench.read_register(env, reg::kDriveLink + kLinkLaneErrHigh);
      env.check(((drive_high >> 8) & 0xFF) != 0, "drive LANE_ERR lane 5 non-zero after one error (" + hex(drive_high) + ")");
      env.check(drive_low == 0 && (drive_high & 0xFFFF00FF) == 0,
                "clean drive lanes read zero after the retraining (" + hex(drive_high) + " " + hex(drive_low) + ")");
      bridge_violations(env, bench);
    }});

}  // namespace
}  // namespace tb
