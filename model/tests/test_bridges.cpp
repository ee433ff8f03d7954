// Host and drive bridge models against a stand-in core built from a link end
#include <cstdio>

#include "hba/bridges.hpp"
#include "runner.hpp"
#include "wire.hpp"

using namespace hba;
using test::Wire;

namespace {

constexpr uint64_t kCycle = 6667;

template <class Bridge>
struct Bench {
  LinkEndpoint core;
  Bridge bridge;
  Wire down, up;
  uint64_t time = 0;
  std::vector<std::pair<Frame, uint64_t>> received;  // at the core, with arrival time

  static LinkConfig core_config(unsigned lanes) {
    LinkConfig config;
    config.lanes = lanes;
    config.role = LinkRole::initiator;
    config.name = "core";
    return config;
  }

  Bench(unsigned lanes, const std::vector<unsigned>& skew)
      : core(core_config(lanes)), down(skew), up(skew) {
    core.on_receive([this](const Frame& f, const ReceiveInfo&) { received.push_back({f, time}); });
  }

  void run(uint64_t cycles) {
    uint8_t a[8], b[8], a_in[8], b_in[8];
    for (uint64_t i = 0; i < cycles; ++i) {
      time += kCycle;
      core.tx_cycle(a, time);
      bridge.tx_cycle(b, time);
      down.carry(a, b_in, core.clock_running());
      up.carry(b, a_in, bridge.clock_running());
      bridge.rx_cycle(b_in, time);
      core.rx_cycle(a_in, time);
    }
  }

  void send(FrameType type, uint32_t tag, std::vector<uint32_t> payload) {
    Frame frame;
    frame.type = type;
    frame.epoch = core.epoch();
    frame.tag = tag;
    frame.payload = std::move(payload);
    frame.payload.resize(frame_words(type));
    core.send(frame);
  }

  std::vector<std::pair<Frame, uint64_t>> take(FrameType type) {
    std::vector<std::pair<Frame, uint64_t>> picked;
    for (const auto& item : received)
      if (item.first.type == type) picked.push_back(item);
    return picked;
  }
};

struct DriveBench : Bench<DriveBridge> {
  DriveBench() : Bench<DriveBridge>(8, {0, 1, 2, 3, 5, 6, 7, 9}) {
    bridge.set_latency(2'000'000);
    run(3000);
  }

  void desc(uint8_t opcode, unsigned member, uint64_t lba, unsigned child, unsigned gen = 0, unsigned parent = 3) {
    Descriptor d;
    d.opcode = opcode;
    d.member = uint8_t(member);
    d.child = uint8_t(child);
    d.child_gen = uint8_t(gen);
    d.lba = lba;
    d.parent = uint8_t(parent);
    d.stripe_op = 4;
    d.stripe = 7;
    send(FrameType::desc, drive_tag(gen, child, 0), encode_descriptor(d));
  }

  void data(unsigned child, const Block& block, unsigned from = 0, unsigned to = 8, unsigned gen = 0) {
    for (unsigned i = from; i < to; ++i) send(FrameType::dwdata, drive_tag(gen, child, i), block_frame_words(block, i));
  }
};

Block pattern(uint8_t seed) {
  Block block;
  for (unsigned i = 0; i < kBlockBytes; ++i) block[i] = uint8_t(seed + i * 13 + (i >> 9));
  return block;
}

struct DriveLog : DriveObserver {
  std::vector<std::string> events;
  void descriptor(uint64_t serial, const Descriptor&, uint64_t) override { events.push_back("desc " + std::to_string(serial)); }
  void write_landed(uint64_t serial, const Block&, uint64_t) override { events.push_back("landed " + std::to_string(serial)); }
  void child_completed(uint64_t serial, uint16_t status, bool aborted) override {
    events.push_back("done " + std::to_string(serial) + " " + std::to_string(status) + (aborted ? " aborted" : ""));
  }
  void child_dropped(uint64_t serial) override { events.push_back("dropped " + std::to_string(serial)); }
  void epoch_changed(uint8_t old_epoch, uint8_t new_epoch, uint64_t) override {
    events.push_back("epoch " + std::to_string(old_epoch) + " " + std::to_string(new_epoch));
  }
  void quiesce_reported(uint8_t epoch, uint64_t) override { events.push_back("qrep " + std::to_string(epoch)); }
};

}  // namespace

TEST(drive_write_then_read) {
  DriveBench bench;
  EXPECT(bench.core.state() == LinkState::up);
  Block block = pattern(1);
  bench.desc(kOpWrite, 2, 50, 1);
  bench.data(1, block);
  bench.run(1000);
  EXPECT_EQ(bench.take(FrameType::dcpl).size(), size_t(0));  // 2 us latency not yet over
  bench.run(1000);
  auto completions = bench.take(FrameType::dcpl);
  EXPECT_EQ(completions.size(), size_t(1));
  if (completions.size() == 1) {
    EXPECT_EQ(completions[0].first.payload[0], 1u);
    EXPECT_EQ(completions[0].first.payload[1], 0u);
    EXPECT_EQ(completions[0].first.tag, drive_tag(0, 1, 0));
  }
  EXPECT(bench.bridge.block(2, 50) == block);
  EXPECT_EQ(bench.bridge.write_history(2, 50).size(), size_t(1));
  EXPECT_EQ(bench.bridge.write_history(2, 50)[0].parent, 3u);

  bench.received.clear();
  bench.desc(kOpRead, 2, 50, 2, 1);
  bench.desc(kOpRead, 4, 77, 3, 0);
  bench.run(3000);  // two blocks take 2,112 cycles on the wire
  auto data = bench.take(FrameType::drdata);
  auto done = bench.take(FrameType::dcpl);
  EXPECT_EQ(data.size(), size_t(16));
  EXPECT_EQ(done.size(), size_t(2));
  Block back{}, fresh{};
  for (auto& [frame, when] : data) {
    unsigned child = (frame.tag >> 3) & 0xFF;
    put_frame_words(child == 2 ? back : fresh, frame.tag & 7, frame.payload);
    for (auto& [completion, at] : done)
      if ((completion.payload[0] & 0xFF) == child) EXPECT(at > when);
  }
  EXPECT(back == block);
  EXPECT(fresh == default_block(4, 77));
  EXPECT(bench.bridge.violations().empty());
}

TEST(drive_descriptor_time_is_first_nibble) {
  DriveBench bench;
  uint64_t sent_at = 0;
  bench.core.on_sent([&](FrameId, const Frame& f, bool, uint64_t t) {
    if (f.type == FrameType::desc) sent_at = t;
  });
  bench.desc(kOpRead, 0, 1, 9);
  bench.run(200);
  const auto& records = bench.bridge.descriptors();
  EXPECT_EQ(records.size(), size_t(1));
  if (records.empty()) return;
  // 11 link words leave in 11 cycles; the lanes add up to 9 bit times of delay
  uint64_t first_sent = sent_at - 10 * kCycle;
  EXPECT(records[0].time_ps >= first_sent);
  EXPECT(records[0].time_ps <= first_sent + 4 * kCycle);
}

TEST(drive_abort_withdraws_write) {
  DriveBench bench;
  bench.desc(kOpWrite, 1, 10, 5);
  bench.data(5, pattern(2), 0, 3);
  bench.run(300);
  bench.send(FrameType::abort, drive_tag(0, 5, 0), {5u});
  bench.data(5, pattern(2), 3, 8);
  bench.send(FrameType::abort, drive_tag(0, 6, 0), {6u});
  bench.run(2000);
  auto done = bench.take(FrameType::dcpl);
  EXPECT_EQ(done.size(), size_t(1));
  if (!done.empty()) {
    EXPECT_EQ(done[0].first.payload[0], 5u | 1u << 16);
    EXPECT_EQ(done[0].first.payload[1], 0x007u);
  }
  EXPECT(bench.bridge.block(1, 10) == default_block(1, 10));
  EXPECT_EQ(bench.bridge.counters().data_dropped, 5u);
  EXPECT_EQ(bench.bridge.counters().aborts_ignored, 1u);
}

TEST(drive_fail_hook_and_absent_member) {
  DriveBench bench;
  bench.bridge.fail_next([](const Descriptor& d) { return d.member == 1 && d.opcode == kOpRead; }, Status::read_error);
  bench.bridge.set_member_absent(6, true);
  bench.desc(kOpRead, 1, 4, 1);
  bench.desc(kOpRead, 1, 5, 2);
  bench.desc(kOpWrite, 6, 5, 3);
  bench.run(2000);
  std::map<unsigned, uint32_t> status;
  for (auto& [frame, when] : bench.take(FrameType::dcpl)) status[frame.payload[0] & 0xFF] = frame.payload[1];
  EXPECT_EQ(status[1], 0x281u);
  EXPECT_EQ(status[2], 0x000u);
  EXPECT_EQ(status[3], 0x082u);
  EXPECT_EQ(bench.take(FrameType::drdata).size(), size_t(8));
}

TEST(drive_member_runs_sixteen_at_once) {
  struct Runs : DriveObserver {
    std::vector<uint64_t> times;
    uint64_t* now;
    void read_executed(uint64_t, uint16_t, const Block&) override { times.push_back(*now); }
  } runs;
  DriveBench bench;
  runs.now = &bench.time;
  bench.bridge.add_observer(&runs);
  bench.bridge.set_latency(10'000'000);
  uint64_t start = bench.time;
  for (unsigned c = 0; c < 20; ++c) bench.desc(kOpRead, 3, c, c);
  bench.run(3200);
  EXPECT_EQ(runs.times.size(), size_t(20));
  if (runs.times.size() != 20) return;
  for (unsigned i = 0; i < 16; ++i) EXPECT(runs.times[i] - start < 12'000'000);  // DESCs arrive over 1.5 us
  for (unsigned i = 16; i < 20; ++i) EXPECT(runs.times[i] - start > 20'000'000);
}

// A write whose data had all arrived is carried out after the loss, and the QREP for the
// old epoch follows it; the rest of the old epoch is dropped.
TEST(drive_epoch_change_carries_out_then_reports) {
  for (InFlightPolicy policy : {InFlightPolicy::carry_out, InFlightPolicy::drop}) {
    DriveBench bench;
    DriveLog log;
    bench.bridge.add_observer(&log);
    bench.bridge.set_in_flight_policy(policy);
    bench.bridge.set_latency(30'000'000);
    bench.desc(kOpWrite, 0, 8, 1);
    bench.data(1, pattern(3));
    bench.desc(kOpWrite, 0, 9, 2);
    bench.data(2, pattern(4), 0, 4);
    bench.desc(kOpRead, 5, 9, 3);
    bench.run(1800);  // the data of child 1 takes 1,048 cycles
    bench.core.start_new_epoch();
    bench.run(2000);
    EXPECT_EQ(bench.bridge.link().epoch(), 1u);
    EXPECT(bench.core.state() == LinkState::up);
    EXPECT_EQ(bench.take(FrameType::qrep).size(), size_t(policy == InFlightPolicy::drop ? 1 : 0));
    bench.run(4000);
    auto reports = bench.take(FrameType::qrep);
    EXPECT_EQ(reports.size(), size_t(1));
    if (!reports.empty()) EXPECT_EQ(reports[0].first.payload[0], 0u);
    EXPECT_EQ(bench.take(FrameType::dcpl).size(), size_t(0));
    bool carried = policy == InFlightPolicy::carry_out;
    EXPECT(bench.bridge.block(0, 8) == (carried ? pattern(3) : default_block(0, 8)));
    EXPECT(bench.bridge.block(0, 9) == default_block(0, 9));
    std::vector<std::string> expected{"desc 1", "desc 2", "desc 3", "epoch 0 1"};
    if (carried) expected.insert(expected.end(), {"dropped 2", "dropped 3", "landed 1", "done 1 0", "qrep 0"});
    else expected.insert(expected.end(), {"dropped 1", "dropped 2", "dropped 3", "qrep 0"});
    EXPECT(log.events == expected);
    if (log.events != expected)
      for (const std::string& e : log.events) std::printf("    %s\n", e.c_str());
    // a DESC before the QREP left would be a breach; after it, none
    EXPECT(bench.bridge.violations().empty());
  }
}

TEST(drive_descriptor_before_report_is_a_violation) {
  DriveBench bench;
  bench.bridge.set_latency(30'000'000);
  bench.desc(kOpWrite, 0, 8, 1);
  bench.data(1, pattern(3));
  bench.run(1500);
  bench.core.start_new_epoch();
  bench.run(2000);
  bench.desc(kOpRead, 1, 1, 7);
  bench.run(300);
  EXPECT_EQ(bench.bridge.violations().size(), size_t(1));
}

namespace {

struct HostBench : Bench<HostBridge> {
  HostBench() : Bench<HostBridge>(4, {3, 0, 2, 5}) { run(3000); }
};

struct HostLog : HostObserver {
  std::vector<uint64_t> sent;
  std::vector<Completion> completions;
  unsigned resets = 0;
  void command_frame_sent(uint16_t, uint64_t time_ps, bool) override { sent.push_back(time_ps); }
  void command_completed(const Completion& c) override { completions.push_back(c); }
  void host_reset(uint8_t, uint64_t) override { ++resets; }
};

}  // namespace

TEST(host_write_flow) {
  HostBench bench;
  HostLog log;
  bench.bridge.add_observer(&log);
  HostCommand command;
  command.opcode = kOpWrite;
  command.cid = 9;
  command.nsid = 2;
  command.slba = 0x123456789ull;
  command.nlb = 1;
  command.fua = true;
  EXPECT(bench.bridge.submit(command, {pattern(5), pattern(6)}));
  EXPECT(!bench.bridge.submit(command, {pattern(5), pattern(6)}));
  bench.run(400);
  auto commands = bench.take(FrameType::cmd);
  EXPECT_EQ(commands.size(), size_t(1));
  if (commands.empty()) return;
  HostCommand seen = decode_command(commands[0].first.payload);
  EXPECT_EQ(seen.cid, 9u);
  EXPECT_EQ(seen.slba, command.slba);
  EXPECT(seen.fua);
  EXPECT_EQ(log.sent.size(), size_t(1));

  uint32_t tag = host_write_tag(3, 7, 0);
  bench.send(FrameType::wreq, tag, {9u | 4u << 16, 1u});
  bench.run(3000);
  auto data = bench.take(FrameType::wdata);
  EXPECT_EQ(data.size(), size_t(8));
  Block got{};
  for (unsigned i = 0; i < data.size(); ++i) {
    EXPECT_EQ(data[i].first.tag, tag | i);
    put_frame_words(got, data[i].first.tag & 7, data[i].first.payload);
  }
  EXPECT(got == pattern(6));

  bench.send(FrameType::cpl, 4, {0, 0, 0, 9u | 0x280u << 17});
  bench.run(400);
  EXPECT_EQ(log.completions.size(), size_t(1));
  if (!log.completions.empty()) {
    EXPECT_EQ(log.completions[0].status, 0x280u);
    EXPECT_EQ(log.completions[0].parent, 4u);
  }
  EXPECT(!bench.bridge.command_open(9));
  EXPECT(bench.bridge.violations().empty());
}

TEST(host_read_flow_and_registers) {
  HostBench bench;
  HostCommand command;
  command.cid = 10;
  command.nlb = 1;
  bench.bridge.submit(command);
  unsigned request = bench.bridge.register_read(0x0010);
  bench.run(400);
  EXPECT_EQ(bench.take(FrameType::regreq).size(), size_t(1));
  for (unsigned block = 0; block < 2; ++block)
    for (unsigned i = 0; i < 8; ++i)
      bench.send(FrameType::rdata, host_read_tag(2, block, i), block_frame_words(pattern(uint8_t(20 + block)), i));
  // the stand-in core serves its classes in turn, so the CPL waits for the data by hand
  bench.run(6000);
  bench.send(FrameType::cpl, 2, {0, 0, 0, 10u});
  bench.send(FrameType::regrsp, request, {0x0010, 0xCAFE0001});
  bench.run(1000);
  auto done = bench.bridge.take_completions();
  EXPECT_EQ(done.size(), size_t(1));
  if (!done.empty()) {
    EXPECT_EQ(done[0].status, 0u);
    EXPECT(done[0].read_data.size() == 2 && done[0].read_data[1] == pattern(21));
    EXPECT(done[0].block_seen == std::vector<bool>({true, true}));
  }
  auto response = bench.bridge.take_register_response(request);
  EXPECT(response.has_value());
  if (response) EXPECT_EQ(response->data, 0xCAFE0001u);
}

TEST(host_reset_at_new_epoch) {
  HostBench bench;
  HostLog log;
  bench.bridge.add_observer(&log);
  HostCommand command;
  command.cid = 11;
  bench.bridge.submit(command);
  bench.run(400);
  bench.core.start_new_epoch();
  bench.run(3000);
  EXPECT_EQ(log.resets, 1u);
  EXPECT_EQ(bench.bridge.open_commands(), size_t(0));
  EXPECT_EQ(bench.bridge.counters().commands_lost, 1u);
}

namespace {

struct Completions : DriveObserver {
  std::map<uint64_t, uint64_t> landed_at, completed_at;
  uint64_t* now = nullptr;
  void write_landed(uint64_t serial, const Block&, uint64_t) override { landed_at[serial] = *now; }
  void child_completed(uint64_t serial, uint16_t, bool) override { completed_at[serial] = *now; }
};

uint64_t dcpl_time(DriveBench& bench, unsigned child) {
  for (auto& [frame, when] : bench.take(FrameType::dcpl))
    if ((frame.payload[0] & 0xFF) == child) return when;
  return 0;
}

}  // namespace

TEST(drive_hold_child_late_and_never) {
  DriveBench bench;
  bench.bridge.hold_child([](const Descriptor& d) { return d.member == 4; });
  bench.desc(kOpRead, 4, 10, 1);
  bench.desc(kOpRead, 4, 11, 2);
  bench.desc(kOpRead, 5, 12, 3);
  bench.run(4000);
  EXPECT(bench.bridge.child_hold().taken);
  EXPECT(!bench.bridge.child_hold().released);
  EXPECT_EQ(dcpl_time(bench, 1), 0u);
  EXPECT(dcpl_time(bench, 2) > 0);
  EXPECT(dcpl_time(bench, 3) > 0);
  EXPECT_EQ(bench.bridge.open_children(), size_t(1));

  uint64_t released = bench.time;
  bench.bridge.release_child();
  bench.run(2000);
  EXPECT(bench.bridge.child_hold().released);
  uint64_t done = dcpl_time(bench, 1);
  EXPECT(done > released);
  EXPECT(done < released + 1'000'000 + 1200 * kCycle);  // eight data frames go ahead of it
  EXPECT_EQ(bench.take(FrameType::drdata).size(), size_t(24));

  // a finite hold: 2 us of latency and 5 us more
  bench.received.clear();
  bench.bridge.hold_child([](const Descriptor& d) { return d.opcode == kOpWrite; }, 5'000'000);
  uint64_t start = bench.time;
  bench.desc(kOpWrite, 2, 20, 4);
  bench.run(100);
  bench.data(4, pattern(8));
  bench.run(3000);
  const auto& history = bench.bridge.write_history(2, 20);
  EXPECT_EQ(history.size(), size_t(1));
  if (!history.empty()) {
    EXPECT(history[0].time_ps > start + 7'000'000);
    EXPECT(history[0].time_ps < start + 7'000'000 + 1200 * kCycle);
  }
  EXPECT(bench.bridge.child_hold().released);
  EXPECT(bench.bridge.violations().empty());
}

TEST(drive_hold_completion_after_landing) {
  DriveBench bench;
  Completions seen;
  seen.now = &bench.time;
  bench.bridge.add_observer(&seen);
  bench.bridge.hold_completion([](const Descriptor& d) { return d.opcode == kOpWrite; }, 10'000'000);
  bench.desc(kOpWrite, 1, 30, 6);
  bench.desc(kOpWrite, 1, 31, 7);
  bench.run(100);
  bench.data(6, pattern(9));
  bench.data(7, pattern(10));
  for (unsigned i = 0; i < 40 && seen.landed_at.size() < 2; ++i) bench.run(100);
  bench.run(300);
  EXPECT_EQ(seen.landed_at.size(), size_t(2));
  EXPECT_EQ(seen.completed_at.size(), size_t(1));
  EXPECT(bench.bridge.completion_hold().taken);
  EXPECT_EQ(dcpl_time(bench, 6), 0u);
  EXPECT(dcpl_time(bench, 7) > 0);

  // the core may not use the child number again while its DCPL is held
  bench.desc(kOpRead, 3, 1, 6, 1);
  bench.run(200);
  EXPECT_EQ(bench.bridge.violations().size(), size_t(1));

  bench.run(2000);
  uint64_t landed = seen.landed_at.begin()->second;
  EXPECT_EQ(seen.completed_at.size(), size_t(3));
  const Hold& hold = bench.bridge.completion_hold();
  EXPECT(hold.released);
  EXPECT(hold.released_ps >= landed + 10'000'000);
  EXPECT(hold.released_ps < landed + 10'000'000 + 10 * kCycle);
  uint64_t done = dcpl_time(bench, 6);
  EXPECT(done >= hold.released_ps);
  EXPECT(done < hold.released_ps + 200 * kCycle);
}

TEST(drive_hold_completion_until_released) {
  DriveBench bench;
  bench.bridge.hold_completion([](const Descriptor& d) { return d.child == 9; });
  bench.desc(kOpRead, 0, 40, 9);
  bench.run(4000);
  EXPECT_EQ(bench.take(FrameType::drdata).size(), size_t(8));
  EXPECT_EQ(dcpl_time(bench, 9), 0u);
  bench.bridge.release_completion();
  bench.run(300);
  EXPECT(dcpl_time(bench, 9) > 0);
  EXPECT(bench.bridge.violations().empty());
}

TEST(drive_quiesce_report_delayed) {
  for (uint64_t delay : {uint64_t(0), uint64_t(15'000'000)}) {
    DriveBench bench;
    bench.bridge.delay_next_quiesce(delay);
    uint64_t loss = bench.time;
    bench.core.start_new_epoch();
    bench.run(6000);
    auto reports = bench.take(FrameType::qrep);
    EXPECT_EQ(reports.size(), size_t(1));
    if (reports.empty()) continue;
    // the bridge takes the new epoch once training starts, about 1 us after the loss
    uint64_t queued = bench.bridge.last_quiesce_ps();
    EXPECT(queued >= loss + delay);
    EXPECT(queued < loss + delay + 3'000'000);
    EXPECT(reports[0].second > queued);

    // the delay is for one report only
    bench.received.clear();
    loss = bench.time;
    bench.core.start_new_epoch();
    bench.run(6000);
    EXPECT_EQ(bench.take(FrameType::qrep).size(), size_t(1));
    EXPECT(bench.bridge.last_quiesce_ps() < loss + 3'000'000);
  }
}

TEST(host_hold_write_data) {
  HostBench bench;
  HostCommand command;
  command.opcode = kOpWrite;
  command.cid = 12;
  command.nlb = 1;
  bench.bridge.submit(command, {pattern(30), pattern(31)});
  unsigned first =
      bench.bridge.hold_write_data([](uint16_t cid, unsigned block, uint32_t) { return cid == 12 && block == 0; });
  bench.run(400);
  uint32_t held_tag = host_write_tag(5, 2, 0), other_tag = host_write_tag(6, 3, 0);
  bench.send(FrameType::wreq, held_tag, {12u | 4u << 16, 0u});
  bench.send(FrameType::wreq, other_tag, {12u | 4u << 16, 1u});
  bench.run(4000);
  auto data = bench.take(FrameType::wdata);
  EXPECT_EQ(data.size(), size_t(8));
  for (auto& [frame, when] : data) EXPECT_EQ(frame.tag & ~7u, other_tag);
  EXPECT(bench.bridge.write_data_hold(first).taken);
  EXPECT_EQ(bench.bridge.held_write_tag(first), held_tag);

  // the command ends meanwhile; the late frames still leave with their old tag
  bench.send(FrameType::cpl, 4, {0, 0, 0, 12u | 0x280u << 17});
  bench.run(400);
  EXPECT(!bench.bridge.command_open(12));
  bench.received.clear();
  bench.bridge.release_write_data(first);
  bench.run(4000);
  data = bench.take(FrameType::wdata);
  EXPECT_EQ(data.size(), size_t(8));
  Block got{};
  for (auto& [frame, when] : data) {
    EXPECT_EQ(frame.tag & ~7u, held_tag);
    put_frame_words(got, frame.tag & 7, frame.payload);
  }
  EXPECT(got == pattern(30));
  EXPECT(bench.bridge.write_data_hold(first).released);
  EXPECT(bench.bridge.violations().empty());

  // a finite hold
  command.cid = 13;
  command.nlb = 0;
  bench.bridge.submit(command, {pattern(32)});
  unsigned second = bench.bridge.hold_write_data([](uint16_t cid, unsigned, uint32_t) { return cid == 13; }, 8'000'000);
  bench.run(400);
  bench.received.clear();
  uint64_t asked = bench.time;
  bench.send(FrameType::wreq, host_write_tag(1, 1, 0), {13u | 5u << 16, 0u});
  bench.run(1100);
  EXPECT_EQ(bench.take(FrameType::wdata).size(), size_t(0));
  bench.run(2500);
  data = bench.take(FrameType::wdata);
  EXPECT_EQ(data.size(), size_t(8));
  if (!data.empty()) EXPECT(data.front().second > asked + 8'000'000);
  EXPECT(bench.bridge.write_data_hold(second).released);
}

// A new hold lets the one before it go, so no child or DCPL is kept for good by mistake.
TEST(drive_new_hold_ends_the_earlier) {
  DriveBench bench;
  bench.bridge.hold_child([](const Descriptor& d) { return d.child == 1; });
  bench.bridge.hold_completion([](const Descriptor& d) { return d.child == 2; });
  bench.desc(kOpRead, 3, 10, 1);
  bench.desc(kOpRead, 4, 11, 2);
  bench.run(4000);
  EXPECT_EQ(dcpl_time(bench, 1), 0u);
  EXPECT_EQ(dcpl_time(bench, 2), 0u);
  bench.bridge.hold_child([](const Descriptor& d) { return d.child == 5; });
  bench.bridge.hold_completion([](const Descriptor& d) { return d.child == 6; });
  bench.run(2000);
  EXPECT(dcpl_time(bench, 1) > 0);
  EXPECT(dcpl_time(bench, 2) > 0);
  EXPECT(bench.bridge.child_hold().armed);
  EXPECT(bench.bridge.completion_hold().armed);
  EXPECT(bench.bridge.violations().empty());
}

TEST(drive_power_up_takes_first_epoch) {
  Bench<DriveBridge> bench(8, {0, 1, 2, 3, 5, 6, 7, 9});
  DriveLog log;
  bench.bridge.add_observer(&log);
  bench.core.start_new_epoch();
  bench.run(6000);
  EXPECT(bench.core.state() == LinkState::up);
  EXPECT_EQ(bench.bridge.link().epoch(), 1u);
  EXPECT_EQ(bench.take(FrameType::qrep).size(), size_t(0));
  EXPECT_EQ(bench.bridge.counters().quiesce_reports, 0u);
  EXPECT(log.events.empty());
}

TEST(drive_reset_forgets_children_and_epoch) {
  DriveBench bench;
  DriveLog log;
  bench.bridge.add_observer(&log);
  bench.desc(kOpWrite, 1, 20, 4);
  bench.data(4, pattern(5));
  bench.run(2500);
  EXPECT_EQ(bench.take(FrameType::dcpl).size(), size_t(1));

  // a read and a write with half its data open at the reset
  bench.bridge.set_latency(30'000'000);
  bench.desc(kOpRead, 2, 50, 1);
  bench.desc(kOpWrite, 3, 60, 2);
  bench.run(100);
  bench.data(2, pattern(6), 0, 4);
  bench.run(800);
  bench.bridge.set_reset(true);
  EXPECT(!bench.bridge.clock_running());
  bench.run(3000);
  EXPECT_EQ(bench.bridge.open_children(), size_t(0));
  bench.core.start_new_epoch();
  bench.bridge.set_reset(false);
  bench.run(6000);
  EXPECT(bench.core.state() == LinkState::up);
  EXPECT_EQ(bench.bridge.link().epoch(), 1u);
  EXPECT_EQ(bench.take(FrameType::qrep).size(), size_t(0));
  EXPECT_EQ(bench.bridge.counters().resets, 1u);
  EXPECT(bench.bridge.block(1, 20) == pattern(5));
  std::vector<std::string> expected{"desc 1", "landed 1", "done 1 0", "desc 2", "desc 3", "dropped 2", "dropped 3"};
  EXPECT(log.events == expected);
  if (log.events != expected)
    for (const std::string& e : log.events) std::printf("    %s\n", e.c_str());

  // the new epoch starts from sequence 0 and the same tag is free again
  bench.bridge.set_latency(2'000'000);
  bench.received.clear();
  bench.desc(kOpRead, 2, 50, 1, 1);
  bench.run(2500);
  EXPECT_EQ(bench.take(FrameType::drdata).size(), size_t(8));
  EXPECT_EQ(bench.take(FrameType::dcpl).size(), size_t(1));
  EXPECT(bench.bridge.violations().empty());
  for (const std::string& text : bench.bridge.violations()) std::printf("    %s\n", text.c_str());
}
