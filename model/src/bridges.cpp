#include "hba/bridges.hpp"

#include <cstdarg>
#include <cstdio>
#include <deque>
#include <set>

namespace hba {

namespace {

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

}  // namespace

// host bridge

struct HostBridge::State {
  HostBridgeConfig config;
  LinkEndpoint link;
  HostCounters counters;
  std::vector<std::string> violations;
  std::vector<HostObserver*> observers;
  uint64_t now_ps = 0;

  struct Open {
    HostCommand command;
    std::vector<Block> data;
    int parent = -1;
  };
  std::map<uint16_t, Open> open;
  std::map<FrameId, uint16_t> command_frames;

  struct ReadBuffer {
    std::map<unsigned, Block> blocks;
    std::map<unsigned, uint8_t> frames;  // bit per frame index
  };
  std::map<unsigned, ReadBuffer> reads;  // by parent

  unsigned next_request = 1;
  std::map<unsigned, RegisterResponse> responses;
  std::map<unsigned, std::pair<uint16_t, bool>> register_requests;
  std::deque<Completion> completions;

  // late host data
  struct DataHold {
    Hold hold;
    std::function<bool(uint16_t, unsigned, uint32_t)> match;
    uint64_t extra_ps = 0;
    uint64_t due_ps = 0;
    uint32_t tag = 0;
    std::vector<Frame> frames;
  };
  std::vector<DataHold> data_holds;

  explicit State(const HostBridgeConfig& c) : config(c), link(c.link) {}

  void violation(const std::string& text) { violations.push_back(text); }

  void receive(const Frame& frame, const ReceiveInfo&) {
    switch (frame.type) {
      case FrameType::wreq: write_request(frame); break;
      case FrameType::rdata: read_data(frame); break;
      case FrameType::cpl: completion(frame); break;
      case FrameType::regrsp: register_response(frame); break;
      default: violation(format("host bridge received a %s frame", frame_type_name(frame.type)));
    }
  }

  void write_request(const Frame& frame) {
    ++counters.write_requests;
    uint16_t cid = uint16_t(frame.payload[0]);
    unsigned parent = (frame.payload[0] >> 16) & 0x3F;
    unsigned block = frame.payload[1] & 0xFF;
    if (frame.tag & 7) violation(format("WREQ tag 0x%05x has frame index bits set", frame.tag));
    auto found = open.find(cid);
    if (found == open.end()) {
      ++counters.write_requests_unknown;
      return;
    }
    Open& command = found->second;
    if (command.command.opcode != kOpWrite || block >= command.command.blocks()) {
      violation(format("WREQ for block %u of CID %u", block, cid));
      return;
    }
    if (command.parent >= 0 && command.parent != int(parent))
      violation(format("WREQ names parent %u for CID %u, earlier %d", parent, cid, command.parent));
    command.parent = int(parent);
    for (HostObserver* observer : observers) observer->write_requested(cid, parent, block, now_ps);
    std::vector<Frame> frames;
    for (unsigned index = 0; index < kBlockFrames; ++index) {
      Frame data;
      data.type = FrameType::wdata;
      data.epoch = link.epoch();
      data.tag = (frame.tag & ~7u) | index;
      data.payload = block_frame_words(command.data[block], index);
      frames.push_back(data);
    }
    for (DataHold& held : data_holds)
      if (held.hold.armed && held.match(cid, block, frame.tag)) {
        held.hold.armed = false;
        held.hold.taken = true;
        held.hold.id = cid;
        held.hold.taken_ps = now_ps;
        held.due_ps = held.extra_ps == kHoldForever ? kHoldForever : now_ps + held.extra_ps;
        held.tag = frame.tag;
        held.frames = std::move(frames);
        return;
      }
    for (const Frame& data : frames) link.send(data);
  }

  void release_data(DataHold& held) {
    for (const Frame& data : held.frames) link.send(data);
    held.frames.clear();
    held.hold.released = true;
    held.hold.released_ps = now_ps;
  }

  void read_data(const Frame& frame) {
    ++counters.read_frames;
    if (frame.tag & 1) violation(format("RDATA tag 0x%05x has bit 0 set", frame.tag));
    unsigned parent = (frame.tag >> 12) & 0x3F;
    unsigned block = (frame.tag >> 4) & 0xFF;
    unsigned index = (frame.tag >> 1) & 7;
    ReadBuffer& buffer = reads[parent];
    uint8_t& seen = buffer.frames[block];
    if (seen & (1u << index)) violation(format("RDATA parent %u block %u frame %u twice", parent, block, index));
    seen |= uint8_t(1u << index);
    put_frame_words(buffer.blocks[block], index, frame.payload);
  }

  void completion(const Frame& frame) {
    ++counters.completions;
    unsigned parent = frame.tag & 0x3F;
    if (frame.tag >> 6) violation(format("CPL tag 0x%05x has bits above the parent", frame.tag));
    uint32_t word = frame.payload[3];
    uint16_t cid = uint16_t(word);
    auto found = open.find(cid);
    if (found == open.end()) {
      ++counters.completions_unknown;
      violation(format("CPL for CID %u, which is not open", cid));
      reads.erase(parent);
      return;
    }
    Open& command = found->second;
    if (command.parent >= 0 && command.parent != int(parent))
      violation(format("CPL for CID %u on parent %u, its WREQs named %d", cid, parent, command.parent));

    Completion done;
    done.cid = cid;
    done.parent = parent;
    done.status = uint16_t(((word >> 25) & 7) << 8 | ((word >> 17) & 0xFF));
    done.do_not_retry = (word >> 31) & 1;
    done.time_ps = now_ps;
    ReadBuffer& buffer = reads[parent];
    if (command.command.opcode == kOpRead) {
      unsigned blocks = command.command.blocks() <= kMaxBlocks ? command.command.blocks() : 0;
      done.read_data.resize(blocks);
      done.block_seen.assign(blocks, false);
      for (unsigned b = 0; b < blocks; ++b) {
        auto data = buffer.blocks.find(b);
        if (data != buffer.blocks.end()) done.read_data[b] = data->second;
        done.block_seen[b] = buffer.frames.count(b) && buffer.frames[b] == 0xFF;
      }
    }
    for (auto& [block, frames] : buffer.frames)
      if (command.command.opcode != kOpRead || block >= command.command.blocks())
        violation(format("RDATA for block %u of CID %u", block, cid));
    reads.erase(parent);
    open.erase(found);
    completions.push_back(done);
    for (HostObserver* observer : observers) observer->command_completed(done);
  }

  void register_response(const Frame& frame) {
    RegisterResponse response;
    response.request = frame.tag;
    response.address = uint16_t(frame.payload[0]);
    response.error = (frame.payload[0] >> 16) & 1;
    response.data = frame.payload[1];
    response.time_ps = now_ps;
    auto request = register_requests.find(frame.tag);
    if (request == register_requests.end()) {
      violation(format("REGRSP for request %u, which is not open", frame.tag));
      return;
    }
    response.write = request->second.second;
    if (request->second.first != response.address)
      violation(format("REGRSP for request %u names address 0x%04x, asked 0x%04x", frame.tag, response.address,
                       request->second.first));
    register_requests.erase(request);
    responses[response.request] = response;
  }

  void epoch_change(uint8_t new_epoch) {
    ++counters.resets;
    counters.commands_lost += open.size();
    open.clear();
    reads.clear();
    register_requests.clear();
    for (HostObserver* observer : observers) observer->host_reset(new_epoch, now_ps);
  }
};

HostBridge::HostBridge(const HostBridgeConfig& config) : state_(std::make_unique<State>(config)) {
  State* s = state_.get();
  s->link.on_receive([s](const Frame& frame, const ReceiveInfo& info) { s->receive(frame, info); });
  s->link.on_sent([s](FrameId id, const Frame& frame, bool replay, uint64_t time_ps) {
    if (frame.type != FrameType::cmd) return;
    auto found = s->command_frames.find(id);
    if (found == s->command_frames.end()) return;
    for (HostObserver* observer : s->observers) observer->command_frame_sent(found->second, time_ps, replay);
  });
  s->link.on_acknowledged([s](FrameId id) { s->command_frames.erase(id); });
  s->link.on_epoch_change([s](uint8_t, uint8_t new_epoch) {
    s->command_frames.clear();
    s->epoch_change(new_epoch);
  });
}

HostBridge::~HostBridge() = default;

void HostBridge::rx_cycle(const uint8_t* nibbles, uint64_t time_ps) {
  state_->now_ps = time_ps;
  state_->link.rx_cycle(nibbles, time_ps);
}

void HostBridge::tx_cycle(uint8_t* nibbles, uint64_t time_ps) {
  State& s = *state_;
  s.now_ps = time_ps;
  for (State::DataHold& held : s.data_holds)
    if (held.hold.taken && !held.hold.released && time_ps >= held.due_ps) s.release_data(held);
  s.link.tx_cycle(nibbles, time_ps);
}

bool HostBridge::clock_running() const { return state_->link.clock_running(); }
LinkEndpoint& HostBridge::link() { return state_->link; }

bool HostBridge::submit(const HostCommand& command, std::vector<Block> data) {
  State& s = *state_;
  if (s.open.count(command.cid)) return false;
  if (command.opcode == kOpWrite && command.nlb < kMaxBlocks) data.resize(command.blocks());
  State::Open entry;
  entry.command = command;
  entry.data = std::move(data);
  for (HostObserver* observer : s.observers) observer->command_queued(command, entry.data);
  s.open[command.cid] = std::move(entry);

  Frame frame;
  frame.type = FrameType::cmd;
  frame.epoch = s.link.epoch();
  frame.payload = encode_command(command);
  s.command_frames[s.link.send(frame)] = command.cid;
  ++s.counters.commands_sent;
  return true;
}

bool HostBridge::command_open(uint16_t cid) const { return state_->open.count(cid) != 0; }
size_t HostBridge::open_commands() const { return state_->open.size(); }

unsigned HostBridge::register_read(uint16_t address) {
  State& s = *state_;
  unsigned request = s.next_request++ & 0x3FFFF;
  Frame frame;
  frame.type = FrameType::regreq;
  frame.epoch = s.link.epoch();
  frame.tag = request;
  frame.payload = {address, 0};
  s.register_requests[request] = {address, false};
  s.link.send(frame);
  return request;
}

unsigned HostBridge::register_write(uint16_t address, uint32_t data) {
  State& s = *state_;
  unsigned request = s.next_request++ & 0x3FFFF;
  Frame frame;
  frame.type = FrameType::regreq;
  frame.epoch = s.link.epoch();
  frame.tag = request;
  frame.payload = {uint32_t(address) | 1u << 31, data};
  s.register_requests[request] = {address, true};
  s.link.send(frame);
  return request;
}

std::optional<RegisterResponse> HostBridge::take_register_response(unsigned request) {
  auto found = state_->responses.find(request);
  if (found == state_->responses.end()) return std::nullopt;
  RegisterResponse response = found->second;
  state_->responses.erase(found);
  return response;
}

std::vector<Completion> HostBridge::take_completions() {
  std::vector<Completion> done(state_->completions.begin(), state_->completions.end());
  state_->completions.clear();
  return done;
}

unsigned HostBridge::hold_write_data(std::function<bool(uint16_t, unsigned, uint32_t)> match, uint64_t extra_ps) {
  State::DataHold held;
  held.hold.armed = true;
  held.match = std::move(match);
  held.extra_ps = extra_ps;
  state_->data_holds.push_back(std::move(held));
  return unsigned(state_->data_holds.size() - 1);
}

void HostBridge::release_write_data(unsigned hold) {
  State& s = *state_;
  State::DataHold& held = s.data_holds.at(hold);
  if (held.hold.taken && !held.hold.released) s.release_data(held);
  else if (held.hold.armed) held.extra_ps = 0;
}

const Hold& HostBridge::write_data_hold(unsigned hold) const { return state_->data_holds.at(hold).hold; }
uint32_t HostBridge::held_write_tag(unsigned hold) const { return state_->data_holds.at(hold).tag; }

void HostBridge::add_observer(HostObserver* observer) { state_->observers.push_back(observer); }
const HostCounters& HostBridge::counters() const { return state_->counters; }
const std::vector<std::string>& HostBridge::violations() const { return state_->violations; }

// drive bridge

struct DriveBridge::State {
  DriveBridgeConfig config;
  LinkEndpoint link;
  DriveCounters counters;
  std::vector<std::string> violations;
  std::vector<DriveObserver*> observers;
  uint64_t now_ps = 0;
  uint64_t next_serial = 1;

  std::map<std::pair<unsigned, uint64_t>, Block> media;
  std::map<std::pair<unsigned, uint64_t>, std::vector<WriteRecord>> history;
  std::vector<DescriptorRecord> descriptors;
  std::array<bool, kMembers> absent{};

  enum class Phase { waiting_data, queued, running };
  struct Child {
    Descriptor desc;
    uint8_t epoch = 0;
    Phase phase = Phase::queued;
    uint8_t frames = 0;
    unsigned next_frame = 0;
    Block data{};
    uint64_t done_ps = 0;
    Status fail = Status::success;
    bool old_epoch = false;
    bool carry_out = true;
    bool held = false;  // slow child
    uint64_t extra_ps = 0;
  };
  std::map<uint64_t, Child> children;                        // by serial
  std::map<std::pair<uint8_t, uint8_t>, uint64_t> by_tag;    // child, generation -> serial, current epoch
  std::array<std::deque<uint64_t>, kMembers> waiting;
  std::array<unsigned, kMembers> running{};

  struct FailRule {
    std::function<bool(const Descriptor&)> match;
    Status status;
    unsigned remaining;
  };
  std::vector<FailRule> fail_rules;
  InFlightPolicy policy = InFlightPolicy::carry_out;
  unsigned alternate = 0;

  bool qrep_pending = false;
  uint8_t qrep_epoch = 0;
  bool qrep_unsent = false;
  FrameId qrep_frame = 0;
  std::map<FrameId, uint64_t> completion_frames;        // DCPL frame -> serial
  std::map<FrameId, std::vector<Frame>> after_data;      // DCPL held until the last DRDATA left

  // slow child, late DCPL and late QREP
  Hold child_hold;
  std::function<bool(const Descriptor&)> child_match;
  uint64_t child_extra_ps = 0;
  Hold completion_hold;
  std::function<bool(const Descriptor&)> completion_match;
  uint64_t completion_extra_ps = 0;
  uint64_t completion_serial = 0;  // matched child, 0 before the match
  uint64_t completion_due_ps = 0;
  Frame held_completion;
  uint16_t held_status = 0;
  bool held_aborted = false;
  unsigned held_child_number = 0;
  bool quiesce_delay_armed = false;
  uint64_t quiesce_delay_ps = 0;
  uint64_t quiesce_ready_ps = 0;
  uint64_t last_quiesce_ps = 0;

  bool in_reset = false;

  explicit State(const DriveBridgeConfig& c) : config(c), link(c.link) {}

  bool completion_waiting() const {
    return completion_hold.taken && !completion_hold.released && !completion_hold.lost;
  }

  void release_held_child() {
    auto found = children.find(child_hold.id);
    if (!child_hold.taken || child_hold.released || found == children.end()) return;
    Child& child = found->second;
    child.extra_ps = 0;
    if (child.phase == Phase::running) child.done_ps = now_ps;
  }

  void violation(const std::string& text) { violations.push_back(text); }

  Block read_media(unsigned member, uint64_t lba) const {
    auto found = media.find({member, lba});
    return found == media.end() ? default_block(member, lba) : found->second;
  }

  void receive(const Frame& frame, const ReceiveInfo& info) {
    switch (frame.type) {
      case FrameType::desc: descriptor(frame, info); break;
      case FrameType::dwdata: write_data(frame); break;
      case FrameType::abort: abort(frame); break;
      default: violation(format("drive bridge received a %s frame", frame_type_name(frame.type)));
    }
  }

  void descriptor(const Frame& frame, const ReceiveInfo& info) {
    ++counters.descriptors;
    Descriptor desc = decode_descriptor(frame.payload);
    uint64_t serial = next_serial++;
    descriptors.push_back(DescriptorRecord{serial, desc, link.epoch(), info.first_nibble_ps});
    if (qrep_pending || qrep_unsent)
      violation(format("DESC serial %llu arrived before the QREP of epoch %u left", (unsigned long long)serial,
                       qrep_epoch));
    if (frame.tag != drive_tag(desc.child_gen, desc.child, 0))
      violation(format("DESC serial %llu tag 0x%05x does not match child %u generation %u", (unsigned long long)serial,
                       frame.tag, desc.child, desc.child_gen));
    for (DriveObserver* observer : observers) observer->descriptor(serial, desc, info.first_nibble_ps);

    auto key = std::make_pair(desc.child, desc.child_gen);
    if (by_tag.count(key))
      violation(format("DESC for child %u generation %u, which is still open", desc.child, desc.child_gen));
    if (completion_waiting() && desc.child == held_child_number)
      violation(format("DESC for child %u before its earlier DCPL was sent", desc.child));
    Child child;
    child.desc = desc;
    child.epoch = link.epoch();
    if (child_hold.armed && child_match(desc)) {
      child_hold.armed = false;
      child_hold.taken = true;
      child_hold.id = serial;
      child_hold.taken_ps = now_ps;
      child.held = true;
      child.extra_ps = child_extra_ps;
    }
    if (completion_hold.armed && completion_match(desc)) {
      completion_hold.armed = false;
      completion_hold.id = serial;
      completion_serial = serial;
    }
    for (FailRule& rule : fail_rules)
      if (rule.remaining && rule.match(desc)) {
        --rule.remaining;
        child.fail = rule.status;
        ++counters.failed;
        break;
      }
    if (desc.opcode != kOpRead && desc.opcode != kOpWrite) {
      violation(format("DESC serial %llu opcode 0x%02x", (unsigned long long)serial, desc.opcode));
      child.fail = Status::invalid_opcode;
    }
    child.phase = desc.opcode == kOpWrite ? Phase::waiting_data : Phase::queued;
    children[serial] = child;
    by_tag[key] = serial;
    if (absent[desc.member]) {
      ++counters.absent;
      complete(serial, Status::not_ready, false);
      return;
    }
    if (children[serial].phase == Phase::queued) waiting[desc.member].push_back(serial);
  }

  void write_data(const Frame& frame) {
    uint8_t child_number = (frame.tag >> 3) & 0xFF;
    uint8_t generation = (frame.tag >> 11) & 0x7F;
    unsigned index = frame.tag & 7;
    auto found = by_tag.find({child_number, generation});
    if (found == by_tag.end() || children[found->second].desc.opcode != kOpWrite ||
        children[found->second].phase != Phase::waiting_data) {
      ++counters.data_dropped;
      return;
    }
    Child& child = children[found->second];
    if (index != child.next_frame)
      violation(format("DWDATA for child %u frame %u, expected frame %u", child_number, index, child.next_frame));
    child.next_frame = index + 1;
    child.frames |= uint8_t(1u << index);
    put_frame_words(child.data, index, frame.payload);
    if (child.frames == 0xFF) {
      child.phase = Phase::queued;
      waiting[child.desc.member].push_back(found->second);
    }
  }

  void abort(const Frame& frame) {
    uint8_t child_number = uint8_t(frame.payload[0]);
    uint8_t generation = (frame.payload[0] >> 8) & 0x7F;
    auto found = by_tag.find({child_number, generation});
    if (found == by_tag.end() || children[found->second].desc.opcode != kOpWrite ||
        children[found->second].phase != Phase::waiting_data) {
      ++counters.aborts_ignored;
      return;
    }
    ++counters.aborts_taken;
    complete(found->second, Status::aborted, true);
  }

  void send_completion(uint64_t serial, const Child& child, Status status, bool aborted,
                       FrameId after = 0) {
    Frame frame;
    frame.type = FrameType::dcpl;
    frame.epoch = child.epoch;
    frame.tag = drive_tag(child.desc.child_gen, child.desc.child, 0);
    frame.payload = {uint32_t(child.desc.child) | uint32_t(child.desc.child_gen) << 8 | uint32_t(aborted) << 16,
                     uint32_t(status) & 0x7FF};
    if (child.epoch != link.epoch()) return;
    if (after) {
      after_data[after].push_back(frame);
      pending_completion[after].push_back(serial);
      return;
    }
    queue_completion(frame, serial);
  }
  std::map<FrameId, std::vector<uint64_t>> pending_completion;

  void queue_completion(const Frame& frame, uint64_t serial) {
    if (serial && serial == completion_serial && !completion_hold.taken) {
      completion_hold.taken = true;
      completion_hold.taken_ps = now_ps;
      completion_due_ps = completion_extra_ps == kHoldForever ? kHoldForever : now_ps + completion_extra_ps;
      held_completion = frame;
      held_child_number = frame.payload[0] & 0xFF;
      return;
    }
    completion_frames[link.send(frame)] = serial;
  }

  void release_completion() {
    completion_frames[link.send(held_completion)] = completion_serial;
    completion_hold.released = true;
    completion_hold.released_ps = now_ps;
    for (DriveObserver* observer : observers) observer->child_completed(completion_serial, held_status, held_aborted);
  }

  void complete(uint64_t serial, Status status, bool aborted, FrameId after = 0) {
    Child& child = children[serial];
    bool hold = serial == completion_serial && !completion_hold.taken && child.epoch == link.epoch();
    if (hold) held_status = uint16_t(status), held_aborted = aborted;
    else
      for (DriveObserver* observer : observers) observer->child_completed(serial, uint16_t(status), aborted);
    send_completion(serial, child, status, aborted, after);
    if (by_tag.count({child.desc.child, child.desc.child_gen}) &&
        by_tag[{child.desc.child, child.desc.child_gen}] == serial)
      by_tag.erase({child.desc.child, child.desc.child_gen});
    children.erase(serial);
  }

  void finish(uint64_t serial) {
    Child& child = children[serial];
    --running[child.desc.member];
    if (child_hold.taken && serial == child_hold.id && !child_hold.released) {
      child_hold.released = true;
      child_hold.released_ps = now_ps;
    }
    const Descriptor& desc = child.desc;
    if (child.fail != Status::success) {
      if (desc.opcode == kOpRead)
        for (DriveObserver* observer : observers) observer->read_executed(serial, uint16_t(child.fail), Block{});
      complete(serial, child.fail, false);
      return;
    }
    if (desc.opcode == kOpRead) {
      ++counters.reads;
      Block data = read_media(desc.member, desc.lba);
      for (DriveObserver* observer : observers) observer->read_executed(serial, uint16_t(Status::success), data);
      FrameId last = 0;
      if (child.epoch == link.epoch())
        for (unsigned index = 0; index < kBlockFrames; ++index) {
          Frame frame;
          frame.type = FrameType::drdata;
          frame.epoch = child.epoch;
          frame.tag = drive_tag(desc.child_gen, desc.child, index);
          frame.payload = block_frame_words(data, index);
          last = link.send(frame);
        }
      complete(serial, Status::success, false, last);
      return;
    }
    ++counters.writes;
    media[{desc.member, desc.lba}] = child.data;
    history[{desc.member, desc.lba}].push_back(
        WriteRecord{serial, desc.parent, desc.stripe_op, desc.stripe, child.epoch, now_ps});
    for (DriveObserver* observer : observers) observer->write_landed(serial, child.data, now_ps);
    complete(serial, Status::success, false);
  }

  void drop(uint64_t serial) {
    Child& child = children[serial];
    if (!in_reset) ++counters.old_epoch_dropped;
    if (child_hold.taken && serial == child_hold.id && !child_hold.released) child_hold.lost = true;
    for (DriveObserver* observer : observers) observer->child_dropped(serial);
    if (child.phase == Phase::running) --running[child.desc.member];
    auto key = std::make_pair(child.desc.child, child.desc.child_gen);
    if (by_tag.count(key) && by_tag[key] == serial) by_tag.erase(key);
    children.erase(serial);
  }

  void epoch_change(uint8_t old_epoch, uint8_t new_epoch) {
    for (DriveObserver* observer : observers) observer->epoch_changed(old_epoch, new_epoch, now_ps);
    by_tag.clear();
    after_data.clear();
    pending_completion.clear();
    completion_frames.clear();
    // a DCPL still held, or still behind its data, belongs to the old epoch and never goes
    if (completion_serial && !completion_hold.released) {
      completion_hold.lost = true;
      completion_serial = 0;
    }
    std::vector<uint64_t> dropped;
    for (auto& [serial, child] : children) {
      child.old_epoch = true;
      bool data_complete = child.desc.opcode == kOpWrite && child.phase != Phase::waiting_data;
      bool carry = false;
      if (data_complete) {
        if (policy == InFlightPolicy::carry_out) carry = true;
        if (policy == InFlightPolicy::alternate) carry = (alternate++ & 1) == 0;
      }
      if (!carry) dropped.push_back(serial);
      else ++counters.old_epoch_carried;
    }
    for (uint64_t serial : dropped) {
      for (auto& queue : waiting) {
        for (auto it = queue.begin(); it != queue.end();)
          it = *it == serial ? queue.erase(it) : it + 1;
      }
      drop(serial);
    }
    qrep_pending = true;
    qrep_unsent = false;
    qrep_epoch = old_epoch;
  }

  void enter_reset() {
    ++counters.resets;
    for (DriveObserver* observer : observers) observer->bridge_reset(now_ps);
    by_tag.clear();
    after_data.clear();
    pending_completion.clear();
    completion_frames.clear();
    if (completion_serial && !completion_hold.released) {
      completion_hold.lost = true;
      completion_serial = 0;
    }
    std::vector<uint64_t> open;
    for (const auto& [serial, child] : children) open.push_back(serial);
    for (uint64_t serial : open) drop(serial);
    for (auto& queue : waiting) queue.clear();
    running.fill(0);
    qrep_pending = false;
    qrep_unsent = false;
    link.reset();
  }

  void cycle() {
    // start what each member has room for, then finish what is due
    for (unsigned member = 0; member < kMembers; ++member)
      while (!waiting[member].empty() && running[member] < config.max_outstanding) {
        uint64_t serial = waiting[member].front();
        waiting[member].pop_front();
        Child& child = children[serial];
        child.phase = Phase::running;
        child.done_ps = now_ps + config.latency_ps;
        if (child.held) child.done_ps = child.extra_ps == kHoldForever ? kHoldForever : child.done_ps + child.extra_ps;
        ++running[member];
      }
    std::vector<uint64_t> due;
    for (auto& [serial, child] : children)
      if (child.phase == Phase::running && child.done_ps <= now_ps) due.push_back(serial);
    for (uint64_t serial : due) finish(serial);
    if (completion_waiting() && now_ps >= completion_due_ps) release_completion();

    if (qrep_pending) {
      bool old_left = false;
      for (auto& [serial, child] : children) old_left = old_left || child.old_epoch;
      if (!old_left && quiesce_delay_armed) {
        quiesce_delay_armed = false;
        quiesce_ready_ps = now_ps + quiesce_delay_ps;
      }
      if (!old_left && now_ps >= quiesce_ready_ps) {
        quiesce_ready_ps = 0;
        last_quiesce_ps = now_ps;
        Frame frame;
        frame.type = FrameType::qrep;
        frame.epoch = link.epoch();
        frame.payload = {qrep_epoch};
        qrep_frame = link.send(frame);
        qrep_pending = false;
        qrep_unsent = true;
        ++counters.quiesce_reports;
        for (DriveObserver* observer : observers) observer->quiesce_reported(qrep_epoch, now_ps);
      }
    }
  }

  void sent(FrameId id) {
    if (qrep_unsent && id == qrep_frame) qrep_unsent = false;
    auto held = after_data.find(id);
    if (held == after_data.end()) return;
    std::vector<uint64_t> serials = pending_completion[id];
    for (size_t i = 0; i < held->second.size(); ++i)
      queue_completion(held->second[i], i < serials.size() ? serials[i] : 0);
    after_data.erase(held);
    pending_completion.erase(id);
  }

  void acknowledged(FrameId id) {
    auto found = completion_frames.find(id);
    if (found == completion_frames.end()) return;
    for (DriveObserver* observer : observers) observer->completion_acknowledged(found->second);
    completion_frames.erase(found);
  }
};

DriveBridge::DriveBridge(const DriveBridgeConfig& config) : state_(std::make_unique<State>(config)) {
  State* s = state_.get();
  s->link.on_receive([s](const Frame& frame, const ReceiveInfo& info) { s->receive(frame, info); });
  s->link.on_sent([s](FrameId id, const Frame&, bool replay, uint64_t) {
    if (!replay) s->sent(id);
  });
  s->link.on_acknowledged([s](FrameId id) { s->acknowledged(id); });
  s->link.on_epoch_change([s](uint8_t old_epoch, uint8_t new_epoch) { s->epoch_change(old_epoch, new_epoch); });
}

DriveBridge::~DriveBridge() = default;

void DriveBridge::rx_cycle(const uint8_t* nibbles, uint64_t time_ps) {
  state_->now_ps = std::max(state_->now_ps, time_ps);
  if (state_->in_reset) return;
  state_->link.rx_cycle(nibbles, time_ps);
}

void DriveBridge::tx_cycle(uint8_t* nibbles, uint64_t time_ps) {
  state_->now_ps = std::max(state_->now_ps, time_ps);
  if (state_->in_reset) {
    for (unsigned lane = 0; lane < state_->config.link.lanes; ++lane) nibbles[lane] = 0;
    return;
  }
  state_->cycle();
  state_->link.tx_cycle(nibbles, time_ps);
}

bool DriveBridge::clock_running() const { return !state_->in_reset && state_->link.clock_running(); }

void DriveBridge::set_reset(bool asserted) {
  State& s = *state_;
  if (asserted && !s.in_reset) {
    s.in_reset = true;
    s.enter_reset();
  }
  s.in_reset = asserted;
}

bool DriveBridge::in_reset() const { return state_->in_reset; }
LinkEndpoint& DriveBridge::link() { return state_->link; }

Block DriveBridge::block(unsigned member, uint64_t lba) const { return state_->read_media(member, lba); }
void DriveBridge::preload(unsigned member, uint64_t lba, const Block& data) { state_->media[{member, lba}] = data; }

std::vector<std::pair<unsigned, uint64_t>> DriveBridge::written_blocks() const {
  std::vector<std::pair<unsigned, uint64_t>> blocks;
  for (const auto& [key, data] : state_->media) blocks.push_back(key);
  return blocks;
}

const std::vector<WriteRecord>& DriveBridge::write_history(unsigned member, uint64_t lba) const {
  static const std::vector<WriteRecord> none;
  auto found = state_->history.find({member, lba});
  return found == state_->history.end() ? none : found->second;
}

const std::vector<DescriptorRecord>& DriveBridge::descriptors() const { return state_->descriptors; }
size_t DriveBridge::open_children() const { return state_->children.size(); }

void DriveBridge::fail_next(std::function<bool(const Descriptor&)> match, Status status, unsigned count) {
  state_->fail_rules.push_back(State::FailRule{std::move(match), status, count});
}

void DriveBridge::set_in_flight_policy(InFlightPolicy policy) { state_->policy = policy; }
void DriveBridge::set_member_absent(unsigned member, bool absent) { state_->absent.at(member) = absent; }
bool DriveBridge::member_absent(unsigned member) const { return state_->absent.at(member); }
void DriveBridge::set_latency(uint64_t latency_ps) { state_->config.latency_ps = latency_ps; }
void DriveBridge::hold_child(std::function<bool(const Descriptor&)> match, uint64_t extra_ps) {
  State& s = *state_;
  // an earlier hold still in force goes on at once rather than never
  s.release_held_child();
  s.child_hold = Hold{};
  s.child_hold.armed = true;
  s.child_match = std::move(match);
  s.child_extra_ps = extra_ps;
}

void DriveBridge::release_child() {
  State& s = *state_;
  if (s.child_hold.armed) s.child_extra_ps = 0;
  else s.release_held_child();
}

const Hold& DriveBridge::child_hold() const { return state_->child_hold; }

void DriveBridge::hold_completion(std::function<bool(const Descriptor&)> match, uint64_t extra_ps) {
  State& s = *state_;
  if (s.completion_waiting()) s.release_completion();
  s.completion_hold = Hold{};
  s.completion_hold.armed = true;
  s.completion_match = std::move(match);
  s.completion_extra_ps = extra_ps;
  s.completion_serial = 0;
}

void DriveBridge::release_completion() {
  State& s = *state_;
  if (s.completion_waiting()) s.completion_due_ps = s.now_ps;
  else if (!s.completion_hold.taken) s.completion_extra_ps = 0;
}

const Hold& DriveBridge::completion_hold() const { return state_->completion_hold; }

void DriveBridge::delay_next_quiesce(uint64_t delay_ps) {
  state_->quiesce_delay_armed = true;
  state_->quiesce_delay_ps = delay_ps;
}

uint64_t DriveBridge::last_quiesce_ps() const { return state_->last_quiesce_ps; }

void DriveBridge::add_observer(DriveObserver* observer) { state_->observers.push_back(observer); }
const DriveCounters& DriveBridge::counters() const { return state_->counters; }
const std::vector<std::string>& DriveBridge::violations() const { return state_->violations; }

}  // namespace hba
