#include "tb_env.hpp"

#ifndef TB_BENCH
#define TB_BENCH "core"
#endif

#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <sstream>

namespace tb {

namespace {

// Cycles each direction is held between the two sniffers, so a bit can still be flipped
// after the frame around it has been recognised. It covers three cycles of lane skew and
// the two header words.
constexpr size_t kDelayCycles = 12;

std::unique_ptr<Env> the_env;

std::string hex_status(unsigned status) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%03x", status);
  return text;
}

bool toward_core(Dir dir) { return dir == Dir::host_to_core || dir == Dir::drive_to_core; }

}  // namespace

Dir opposite(Dir dir) {
  switch (dir) {
    case Dir::host_to_core: return Dir::core_to_host;
    case Dir::core_to_host: return Dir::host_to_core;
    case Dir::drive_to_core: return Dir::core_to_drive;
    default: return Dir::drive_to_core;
  }
}

const char* dir_name(Dir dir) {
  static const char* names[] = {"host to core", "core to host", "drive to core", "core to drive"};
  return names[static_cast<int>(dir)];
}

std::vector<Scenario>& scenarios() {
  static std::vector<Scenario> list;
  return list;
}

Env& env() { return *the_env; }

Env::Env(const std::string& test, uint32_t seed)
    : test_(test),
      seed_(seed),
      random_(seed),
      stripe_writes_([this](const std::string& text) { fail(text); }),
      latency_([this](const std::string& text) { fail(text); }),
      completion_order_([this](const std::string& text) { fail(text); }) {
  for (int d = 0; d < 4; d++) {
    Side& s = side_[d];
    s.dir = static_cast<Dir>(d);
    s.lanes = d < 2 ? 4 : 8;
    s.pre_aligner = WordAligner(s.lanes);
    s.post_aligner = WordAligner(s.lanes);
    Side* self = &s;
    s.pre_parser = std::make_unique<FrameParser>(
        [](const WireFrame&) {},
        [this, self](unsigned, const WireFrame& partial) { pre_frame(*self, partial); });
    s.post_parser = std::make_unique<FrameParser>([this, self](const WireFrame& frame) { post_frame(*self, frame); });
  }

  // link wires: every whole-bit offset from 0 to 3 appears on each link, plus a fraction
  std::uniform_real_distribution<double> fraction(0.0, 0.9);
  std::uniform_real_distribution<double> offset(-100.0, 100.0);
  std::uniform_real_distribution<double> swing_period(20e6, 60e6);
  const double bit_ps = 6666.667 / 4;
  for (const char* link : {"host", "drive"}) {
    unsigned lanes = std::string(link) == "host" ? 4 : 8;
    for (unsigned lane = 0; lane < lanes; lane++) {
      unsigned whole = (lane % 8 < 4) ? lane % 4 : 7 - lane % 8;
      params_[std::string(link) + ".skew_ps." + std::to_string(lane)] = (whole + fraction(random_)) * bit_ps;
    }
    std::string l(link);
    params_[l + ".clock_skew_ps"] = 0;
    params_[l + ".clock_phase"] = 0.5;
    params_[l + ".jitter_ps"] = 50;
    double ppm = offset(random_);
    params_[l + ".offset_ppm"] = ppm;
    params_[l + ".swing_ppm"] = 200 - std::fabs(ppm);
    params_[l + ".swing_period_ps"] = swing_period(random_);
    params_[l + ".sample_delay_ps"] = bit_ps / 2;
    params_[l + ".setup_ps"] = 200;
    params_[l + ".hold_ps"] = 200;
  }
  params_["board_reset_ns"] = 1000;
  params_["drive.power_up_qrep"] = 0;
}

Env::~Env() = default;

double Env::param(const std::string& key) {
  auto found = overrides_.find(key);
  if (found != overrides_.end()) return found->second;
  found = params_.find(key);
  if (found != params_.end()) return found->second;
  fail("unknown parameter " + key);
  return 0;
}

void Env::set_param(const std::string& key, double value) { params_[key] = value; }

void Env::override_param(const std::string& key, double value) { overrides_[key] = value; }

void Env::set_end(Link link, std::unique_ptr<LinkEnd> end) { end_[static_cast<int>(link)] = std::move(end); }

// checks

void Env::check(bool condition, const std::string& what) {
  if (condition) passed_++;
  else fail(what);
}

void Env::fail(const std::string& what) {
  failed_++;
  if (failures_printed_++ < 50) std::printf("FAIL %.1f ns: %s\n", now_ns(), what.c_str());
  std::fflush(stdout);
}

void Env::note(const std::string& text) {
  std::printf("%.1f ns: %s\n", now_ns(), text.c_str());
  std::fflush(stdout);
}

// turns

void Env::wait_ns(double ns) {
  waiting_for_ = nullptr;
  wait_deadline_ps_ = now_ps_ + ns * 1000.0;
  fiber_->yield();
}

bool Env::wait_until(const std::function<bool()>& condition, double timeout_ns, const std::string& what) {
  if (condition()) return true;
  waiting_for_ = condition;
  wait_met_ = false;
  wait_deadline_ps_ = now_ps_ + timeout_ns * 1000.0;
  fiber_->yield();
  waiting_for_ = nullptr;
  // the condition may consume what it found, so it is not asked twice
  if (wait_met_) return true;
  fail("timed out after " + std::to_string(static_cast<long>(timeout_ns)) + " ns waiting for " + what);
  return false;
}

void Env::resume_scenario() {
  if (!fiber_ || fiber_->done()) return;
  wait_met_ = waiting_for_ && waiting_for_();
  if (wait_met_ || now_ps_ >= wait_deadline_ps_) fiber_->resume();
}

void Env::start() {
  for (const Scenario& scenario : scenarios()) {
    if (scenario.name == test_) scenario_ = &scenario;
  }
  if (!scenario_) {
    fail("no scenario named " + test_);
    return;
  }
  if (scenario_->bench != TB_BENCH) {
    fail("scenario " + test_ + " runs on the " + scenario_->bench + " bench, not on " + TB_BENCH);
    scenario_ = nullptr;
    return;
  }
  params_["limit_us"] = scenario_->limit_us;
  params_["trace_frames"] = 0;
  if (scenario_->configure) scenario_->configure(*this);
  fiber_ = std::make_unique<Fiber>([this] {
    trace_frames_ = param("trace_frames") != 0;
    scenario_->run(*this);
  });
}

// links

uint64_t Env::frames(Dir dir, unsigned type) const {
  const Side& s = side_[static_cast<int>(dir)];
  if (type != 0) {
    auto found = s.delivered.find(type);
    return found == s.delivered.end() ? 0 : found->second;
  }
  uint64_t total = 0;
  for (const auto& [t, count] : s.delivered) total += count;
  return total;
}

void Env::corrupt_frames(Dir dir, unsigned type, unsigned count, unsigned skip) {
  Side& s = side(dir);
  s.corrupt_type = type;
  s.corrupt_left = count;
  s.corrupt_skip = skip;
}

void Env::drop_frames(Dir dir, unsigned type, unsigned count, unsigned skip) {
  Side& s = side(dir);
  s.drop_type = type;
  s.drop_left = count;
  s.drop_skip = skip;
}

void Env::pre_frame(Side& s, const WireFrame& partial) {
  unsigned index = static_cast<unsigned>(partial.words.size() - 1);
  if (index == 1 && s.drop_left > 0) {
    bool match = s.drop_type == 0 ? partial.type != 0x1 : partial.type == s.drop_type;
    if (match && s.drop_skip > 0) {
      s.drop_skip--;
    } else if (match) {
      for (const WordAligner::Word& head : s.frame_head) set_word(s, head, 0x5A5A5A5A);
      s.blank_words = partial.length + 1;
      if (s.dir == Dir::core_to_drive && replay_open_ps_ < 0) replay_open_ps_ = partial.first_bit_ps;
      s.drop_left--;
      s.dropped++;
      return;
    }
  }
  if (index == 1 && s.corrupt_left > 0) {
    bool match = s.corrupt_type == 0 ? partial.type != 0x1 : partial.type == s.corrupt_type;
    if (match) {
      if (s.corrupt_skip > 0) s.corrupt_skip--;
      else s.corrupt_next_word = true;
    }
  }
}

void Env::flip_bit(Side& s, const WordAligner::Word& word, unsigned bit) {
  unsigned bits_per_cycle = 4 * s.lanes;
  unsigned cycle = bit / bits_per_cycle;
  unsigned lane = (bit % bits_per_cycle) / 4;
  uint64_t lane_index = word.lane_bit[lane] + 4 * cycle + bit % 4;
  uint64_t wanted = lane_index / 4;
  for (Side::Cycle& c : s.delay) {
    if (c.index == wanted) {
      c.bits ^= 1u << (4 * lane + lane_index % 4);
      return;
    }
  }
  fail(std::string("corruption on ") + dir_name(s.dir) + " came too late for the delay line");
}

void Env::set_word(Side& s, const WordAligner::Word& word, uint32_t value) {
  for (unsigned bit = 0; bit < 32; bit++) {
    if (((word.value >> bit) & 1) != ((value >> bit) & 1)) flip_bit(s, word, bit);
  }
}

void Env::pass_through(Side& s, uint32_t bits, const std::vector<double>& pin_ps, double now_ps) {
  if (now_ps < s.garble_until_ps) {
    uint32_t mask = s.lanes == 8 ? 0xFFFFFFFFu : 0xFFFFu;
    bits ^= static_cast<uint32_t>(random_()) & mask;
  }
  if (s.flip_lane >= 0) {
    bits ^= 1u << (4 * s.flip_lane);
    s.flip_lane = -1;
    s.lane_flips++;
  }
  s.delay.push_back(Side::Cycle{s.cycles_in++, bits, pin_ps});

  // find frames before the delay line and flip one bit of the third word of a chosen frame
  std::vector<double> dummy(s.lanes, now_ps);
  s.pre_aligner.push(bits, dummy, s.bit_ps);
  WordAligner::Word word;
  while (s.pre_aligner.pop(word)) {
    if (s.blank_words > 0) {
      // the rest of a dropped frame: idle words on the wire, and none for the parser
      set_word(s, word, 0x5A5A5A5A);
      s.blank_words--;
      if (s.blank_words == 0) s.pre_parser->restart();
      continue;
    }
    bool corrupt = s.corrupt_next_word;
    if (s.frame_head.size() >= 2) s.frame_head.erase(s.frame_head.begin());
    s.frame_head.push_back(word);
    s.pre_parser->push(word.value, word.first_ps, word.last_ps);
    if (corrupt) {
      std::uniform_int_distribution<unsigned> pick(0, 31);
      flip_bit(s, word, pick(random_));
      s.corrupt_next_word = false;
      s.corrupt_left--;
      s.corrupted++;
    }
  }
}

void Env::sniff_post(Side& s, const Side::Cycle& cycle) {
  WordAligner& aligner = s.post_aligner;
  aligner.push(cycle.bits, cycle.pin_ps, s.bit_ps);

  // training blocks: link state and the epoch of this direction's transmitter
  if (aligner.training_blocks() != s.last_blocks) {
    s.last_blocks = aligner.training_blocks();
    s.idle_seen = false;
    s.post_parser->restart();
    unsigned epoch = aligner.training_epoch();
    if (epoch != s.last_epoch) {
      s.last_epoch = epoch;
      side(opposite(s.dir)).receiver.new_epoch(epoch);
      if (!toward_core(s.dir)) {
        bool drive = s.dir == Dir::core_to_drive;
        // the core moves to its first working epoch right after reset, which is no loss
        if (s.ever_up) epoch_changes_[drive ? 1 : 0]++;
        if (drive) {
          drive_epoch_serial_++;
        } else {
          latency_.host_epoch_changed();
          completion_order_.host_epoch_changed();
        }
      }
    }
  }

  WordAligner::Word word;
  while (aligner.pop(word)) {
    uint64_t idle_before = s.post_parser->idle_words();
    s.post_parser->push(word.value, word.first_ps, word.last_ps);
    if (s.post_parser->idle_words() != idle_before) s.idle_seen = s.ever_up = true;
  }
}

void Env::post_frame(Side& s, const WireFrame& frame) {
  if (!frame.good) s.bad++;
  if (frame.good && frame.nak) s.naks++;
  uint64_t duplicates_before = s.receiver.duplicates();
  bool delivered = s.receiver.accept(frame);

  // a lost frame on the way to the drives delays every frame behind it until the replay
  if (s.dir == Dir::core_to_drive) {
    bool lost = !delivered && s.receiver.duplicates() == duplicates_before && (!frame.good || frame.type != 0x1);
    if (lost && replay_open_ps_ < 0) replay_open_ps_ = frame.first_bit_ps;
    if (delivered && replay_open_ps_ >= 0) {
      replays_.push_back({replay_open_ps_, frame.first_bit_ps});
      replay_open_ps_ = -1;
    }
  }
  if (delivered && s.dir == Dir::host_to_core && frame.type == 0x2)
    command_ends_[frame.payload(0) >> 16].push_back(frame.last_bit_ps);

  if (delivered) {
    s.delivered[frame.type]++;
    if (frame.type == 0x5 || frame.type == 0x6 || frame.type == 0xB || frame.type == 0xC) s.data_bytes += 512;
    switch (s.dir) {
      case Dir::host_to_core:
        latency_.host_to_core(frame);
        completion_order_.host_to_core(frame);
        break;
      case Dir::core_to_host:
        latency_.core_to_host(frame);
        completion_order_.core_to_host(frame);
        break;
      case Dir::core_to_drive:
        latency_.core_to_drive(frame);
        stripe_writes_.core_to_drive(frame, drive_epoch_serial_, now_ps_);
        break;
      case Dir::drive_to_core: stripe_writes_.drive_to_core(frame, drive_epoch_serial_, now_ps_); break;
    }
  }
  if (trace_frames_ && frame.good && frame.type == 0x9) {
    uint32_t word0 = frame.payload(0);
    std::printf("%.1f ns:   DESC %s member %u LBA %u stripe %u op %u parent %u child %u.%u%s\n", now_ns(),
                (word0 & 0xFF) == 1 ? "write" : "read", (word0 >> 8) & 7, frame.payload(2), frame.payload(6),
                (frame.payload(5) >> 8) & 0x3F, frame.payload(5) & 0x3F, (word0 >> 16) & 0xFF, (word0 >> 24) & 0x7F,
                (word0 >> 12) & 1 ? " first" : "");
  }
  if (trace_frames_ && frame.good && frame.type == 0xD) {
    std::printf("%.1f ns:   DCPL child %u.%u status %s%s\n", now_ns(), frame.payload(0) & 0xFF,
                (frame.payload(0) >> 8) & 0x7F, hex_status(frame.payload(1) & 0x7FF).c_str(),
                (frame.payload(0) >> 16) & 1 ? " aborted" : "");
  }
  if (trace_frames_) {
    std::printf("%.1f ns: %s %s epoch %u seq %u ack %u%s credit %s%u:%u tag %s %s%s\n", now_ns(), dir_name(s.dir),
                wire_type_name(frame.type), frame.epoch, frame.seq, frame.ack, frame.nak ? " NAK" : "",
                frame.credit_valid ? "" : "none ", frame.credit_class, frame.credit_limit,
                std::to_string(frame.tag).c_str(), frame.good ? "good" : ("bad: " + frame.why_bad).c_str(),
                delivered ? " delivered" : "");
  }
  for (auto& callback : frame_callbacks_) callback(s.dir, frame, delivered);
}

uint32_t Env::source(Link link, double now_ps, double period_ps) {
  now_ps_ = now_ps;
  Side& s = side(link == Link::host ? Dir::host_to_core : Dir::drive_to_core);
  LinkEnd* end = end_[static_cast<int>(link)].get();
  // a bridge is told when its nibble will reach the pins, after the delay line
  uint32_t bits = end ? end->transmit(now_ps + kDelayCycles * period_ps) : 0;
  if (s.lanes == 4) bits &= 0xFFFF;
  s.bit_ps = period_ps / 4;
  pass_through(s, bits, {}, now_ps);
  if (s.delay.size() <= kDelayCycles) return 0;

  // the pin time of a source bit is known once it leaves the delay line
  Side::Cycle out = s.delay.front();
  s.delay.erase(s.delay.begin());
  const char* name = link == Link::host ? "host" : "drive";
  out.pin_ps.resize(s.lanes);
  for (unsigned lane = 0; lane < s.lanes; lane++)
    out.pin_ps[lane] = now_ps + param(std::string(name) + ".skew_ps." + std::to_string(lane));
  sniff_post(s, out);
  return out.bits;
}

void Env::sink(Link link, double now_ps, uint32_t raw) {
  now_ps_ = now_ps;
  Side& s = side(link == Link::host ? Dir::core_to_host : Dir::core_to_drive);
  if (s.last_ps > 0) s.bit_ps = (now_ps - s.last_ps) / 4;
  s.last_ps = now_ps;
  std::vector<double> pin_ps(s.lanes, now_ps - 3 * s.bit_ps);
  pass_through(s, raw, pin_ps, now_ps);
  if (s.delay.size() <= kDelayCycles) return;
  Side::Cycle out = s.delay.front();
  s.delay.erase(s.delay.begin());
  sniff_post(s, out);
  LinkEnd* end = end_[static_cast<int>(link)].get();
  if (end && core_reach_[static_cast<int>(link)]) end->receive(out.bits, out.pin_ps[0]);
}

uint32_t Env::tick(double now_ps, uint32_t sideband) {
  now_ps_ = now_ps;
  pins_.drive_perst_n = sideband & 0xFF;
  pins_.drive_fault_led = (sideband >> 8) & 0xFF;
  pins_.host_bridge_rst_n = (sideband >> 16) & 1;
  pins_.drive_bridge_rst_n = (sideband >> 17) & 1;
  pins_.reload_n = (sideband >> 18) & 1;
  pins_.status_led = (sideband >> 19) & 0xF;
  if (end_[0]) end_[0]->reset_pin(!pins_.host_bridge_rst_n);
  if (end_[1]) end_[1]->reset_pin(!pins_.drive_bridge_rst_n);

  resume_scenario();

  bool done = !scenario_ || !fiber_ || fiber_->done();
  uint32_t control = 0;
  control |= board_reset_ ? 0 : 1u;
  control |= clock_run_[0] && (!end_[0] || end_[0]->clock_on()) ? 2u : 0;
  control |= clock_run_[1] && (!end_[1] || end_[1]->clock_on()) ? 4u : 0;
  control |= reference_run_ ? 8u : 0;
  control |= uint32_t{drive_present_n_} << 8;
  control |= done ? (1u << 16) : 0;
  return control;
}

void Env::eye_violation(const std::string& link, int lane, double offset_ps) {
  if (eye_violations_++ < 10) {
    char text[160];
    std::snprintf(text, sizeof text, "%s link lane %d: edge %.0f ps from the bridge's sample point", link.c_str(), lane,
                  offset_ps);
    fail(text);
  }
}

// command latency split

namespace {

double overlap(const std::vector<std::pair<double, double>>& intervals, double from, double to) {
  double total = 0;
  for (const auto& [start, end] : intervals) total += std::max(0.0, std::min(end, to) - std::max(start, from));
  return total;
}

}  // namespace

std::vector<Env::LatencySplit> Env::latency_split(std::vector<uint16_t>* unmatched) const {
  std::vector<LatencySplit> result;
  std::map<uint16_t, std::vector<bool>> used;
  for (const auto& sample : latency_.samples()) {
    // the probe record whose first send lies nearest the descriptor at the pins
    auto records = probe_records_.find(sample.cid);
    auto ends = command_ends_.find(sample.cid);
    const ProbeRecord* best = nullptr;
    double best_end = 0, best_distance = 0;
    size_t best_index = 0;
    if (records != probe_records_.end() && ends != command_ends_.end()) {
      std::vector<bool>& taken = used[sample.cid];
      taken.resize(records->second.size());
      for (double end : ends->second) {
        double pin = end + sample.ns * 1000.0;
        for (size_t i = 0; i < records->second.size(); i++) {
          double distance = std::fabs(records->second[i].wire_ps - pin);
          if (taken[i] || (best && distance >= best_distance)) continue;
          best = &records->second[i];
          best_index = i;
          best_end = end;
          best_distance = distance;
        }
      }
    }
    if (!best) {
      if (unmatched) unmatched->push_back(sample.cid);
      continue;
    }
    used[sample.cid][best_index] = true;

    LatencySplit split;
    split.cid = sample.cid;
    split.total_ns = sample.ns;
    split.lock_ns = best->lock_ps / 1000.0;
    split.slot_ns = best->slot_ps / 1000.0;
    split.credit_ns = best->credit_ps / 1000.0;
    split.backlog_ns = best->backlog_ps / 1000.0;
    double pin = best_end + sample.ns * 1000.0;
    double sent = std::min(std::max(best->wire_ps, best_end), pin);
    double created = std::min(std::max(best->created_ps, best_end), sent);
    // entry waits are reported only outside holds, so the two never overlap
    split.entry_ns = overlap(entry_waits_, best_end, created) / 1000.0;
    split.hold_ns = overlap(path_holds_, best_end, sent) / 1000.0;
    split.replay_ns = overlap(replays_, sent, pin) / 1000.0;
    split.command_end_ps = best_end;
    split.pin_ps = pin;
    split.probe = *best;
    split.rest_ns = split.total_ns - split.entry_ns - split.lock_ns - split.slot_ns - split.credit_ns -
                    split.hold_ns - split.backlog_ns - split.replay_ns;
    result.push_back(split);
  }
  return result;
}

// where the time of a command over the cap went, each step from the end of its CMD frame
void Env::print_first_child_steps(const LatencySplit& split) const {
  const ProbeRecord& p = split.probe;
  auto at = [&](double ps) { return ps > 0 ? (ps - split.command_end_ps) / 1000.0 : -1.0; };
  std::printf("latency steps: CID %u, CMD frame at %.1f ns, then ns: operation %.0f, lock request %.0f, grant %.0f, "
              "first child pushed %.0f, given to the link %.0f, reported sent %.0f, at the pins %.0f\n",
              split.cid, split.command_end_ps / 1000.0, at(p.created_ps), at(p.requested_ps), at(p.granted_ps),
              at(p.pushed_ps), at(p.given_ps), at(p.wire_ps), at(split.pin_ps));
}

void Env::check_latency_split() {
  std::vector<uint16_t> unmatched;
  std::vector<LatencySplit> splits = latency_split(&unmatched);
  for (uint16_t cid : unmatched) fail("CID " + std::to_string(cid) + ": latency sample without a record from the wait probe");
  if (splits.empty()) return;

  std::vector<double> rest;
  LatencySplit worst;
  unsigned waited[7] = {};
  double longest[7] = {};
  for (const LatencySplit& split : splits) {
    char text[320];
    std::snprintf(text, sizeof text,
                  "CID %u: %.0f ns to its first descriptor, %.0f ns of it not spent on an entry (%.0f), a held lock "
                  "(%.0f), slots (%.0f), credits (%.0f), a held path (%.0f), its backlog (%.0f) or a replay (%.0f)",
                  split.cid, split.total_ns, split.rest_ns, split.entry_ns, split.lock_ns, split.slot_ns,
                  split.credit_ns, split.hold_ns, split.backlog_ns, split.replay_ns);
    check(split.rest_ns <= 2000.0, text);
    if (split.rest_ns > 2000.0) print_first_child_steps(split);
    rest.push_back(split.rest_ns);
    if (split.rest_ns >= worst.rest_ns) worst = split;
    double waits[7] = {split.entry_ns,   split.lock_ns,    split.slot_ns,  split.credit_ns,
                       split.hold_ns,    split.backlog_ns, split.replay_ns};
    for (int k = 0; k < 7; k++) {
      if (waits[k] > 0) waited[k]++;
      longest[k] = std::max(longest[k], waits[k]);
    }
  }
  std::sort(rest.begin(), rest.end());
  auto quantile = [&](double q) { return rest[std::min(rest.size() - 1, static_cast<size_t>(q * rest.size()))]; };
  std::printf("latency split: %zu commands, rest median %.0f ns, 90%% %.0f ns, 99%% %.0f ns, max %.0f ns (CID %u, "
              "total %.0f ns)\n",
              rest.size(), quantile(0.5), quantile(0.9), quantile(0.99), rest.back(), worst.cid, worst.total_ns);
  std::printf("latency split: commands that waited and longest wait: entry %u (%.0f ns), lock %u (%.0f ns), slots "
              "%u (%.0f ns), credits %u (%.0f ns), held path %u (%.0f ns), its backlog %u (%.0f ns), replay %u (%.0f ns)\n",
              waited[0], longest[0], waited[1], longest[1], waited[2], longest[2], waited[3], longest[3], waited[4],
              longest[4], waited[5], longest[5], waited[6], longest[6]);
  unsigned bins[6] = {};
  for (double value : rest) bins[std::min(5, std::max(0, static_cast<int>(value / 400.0)))]++;
  std::printf("latency split: rest below 400, 800, 1200, 1600, 2000 ns and above: %u %u %u %u %u %u\n", bins[0],
              bins[1], bins[2], bins[3], bins[4], bins[5]);
}

int Env::finish(bool timed_out) {
  if (timed_out) fail("scenario did not finish within its time limit");
  if (fiber_ && !fiber_->failure().empty()) fail("scenario stopped: " + fiber_->failure());
  if (eye_violations_ > 10) fail(std::to_string(eye_violations_) + " eye violations in all");
  fiber_.reset();

  // every command's latency less its waits for held resources, against the 2 us cap
  if (std::string(TB_BENCH) == "core") {
#ifdef TB_GATE
    if (!wait_probe_) std::printf("latency split: not checked, the netlist has no wait probe\n");
#else
    if (!wait_probe_) fail("the core bench has no wait probe, so the latency split cannot be checked");
#endif
    if (wait_probe_) check_latency_split();
  }

  std::printf("latency: %zu samples, max %.0f ns\n", latency_.samples().size(), latency_.max_ns());
  std::printf("lock grants seen by the bound monitor: %llu\n", static_cast<unsigned long long>(lock_grants_));
  std::printf("crossings offered a transfer in the first cycle after a reset: %zu\n", first_cycle_.size());
  std::printf("stripe writes: %llu write children seen, %llu overlaps\n",
              static_cast<unsigned long long>(stripe_writes_.writes_seen()),
              static_cast<unsigned long long>(stripe_writes_.overlaps()));
  for (int d = 0; d < 4; d++) {
    const Side& s = side_[d];
    std::printf("%s: %llu cycles, %llu frames delivered, %llu bad, %u corrupted, %llu duplicates\n", dir_name(s.dir),
                static_cast<unsigned long long>(s.cycles_in),
                static_cast<unsigned long long>(frames(s.dir, 0)), static_cast<unsigned long long>(s.bad),
                s.corrupted, static_cast<unsigned long long>(s.receiver.duplicates()));
  }
  bool pass = failed_ == 0 && passed_ > 0;
  if (failed_ == 0 && passed_ == 0) std::printf("FAIL: the scenario made no check\n");
  std::printf("test %s: %s (%llu checks passed, %llu failed)\n", test_.c_str(), pass ? "PASS" : "FAIL",
              static_cast<unsigned long long>(passed_), static_cast<unsigned long long>(failed_));
  std::fflush(stdout);
  return pass ? 0 : 1;
}

}  // namespace tb

// simulator side

using tb::Env;
using tb::Link;

extern "C" {

void tb_start(const char* test, int seed, const char* overrides) {
  if (std::string(test) == "list") {
    for (const tb::Scenario& scenario : tb::scenarios())
      std::printf("scenario %s %s %s\n", scenario.name.c_str(), scenario.bench.c_str(), scenario.covers.c_str());
    std::fflush(stdout);
    return;
  }
  tb::the_env = std::make_unique<Env>(test, static_cast<uint32_t>(seed));
  // overrides as key=value,key=value
  std::stringstream list(overrides ? overrides : "");
  std::string item;
  std::vector<std::pair<std::string, double>> pending;
  while (std::getline(list, item, ',')) {
    size_t equals = item.find('=');
    if (equals == std::string::npos) continue;
    pending.emplace_back(item.substr(0, equals), std::atof(item.c_str() + equals + 1));
  }
  tb::the_env->start();
  for (auto& [key, value] : pending) tb::the_env->override_param(key, value);
}

double tb_param_real(const char* key) { return tb::the_env ? tb::the_env->param(key) : 0.0; }

unsigned tb_source(int link, double now_ps, double period_ps) {
  return tb::the_env ? tb::the_env->source(static_cast<Link>(link), now_ps, period_ps) : 0;
}

void tb_sink(int link, double now_ps, unsigned raw) {
  if (tb::the_env) tb::the_env->sink(static_cast<Link>(link), now_ps, raw);
}

unsigned tb_tick(double now_ps, unsigned sideband) {
  return tb::the_env ? tb::the_env->tick(now_ps, sideband) : (1u << 16);
}

void tb_eye_violation(const char* link, int lane, double offset_ps) {
  if (tb::the_env) tb::the_env->eye_violation(link, lane, offset_ps);
}

void tb_monitor_fail(const char* text) {
  if (tb::the_env) tb::the_env->fail(std::string("monitor: ") + text);
}

void tb_first_cycle_access(const char* port) {
  if (tb::the_env) tb::the_env->count_first_cycle_access(port);
}

void tb_wait_probe_present() {
  if (tb::the_env) tb::the_env->wait_probe_present();
}

void tb_first_child_waits(int cid, double created_ps, double lock_ps, double slot_ps, double credit_ps,
                          double wire_ps, double requested_ps, double granted_ps, double pushed_ps, double given_ps,
                          double backlog_ps) {
  if (tb::the_env)
    tb::the_env->first_child_waits({created_ps, lock_ps, slot_ps, credit_ps, wire_ps, requested_ps, granted_ps,
                                    pushed_ps, given_ps, backlog_ps},
                                   static_cast<uint16_t>(cid));
}

void tb_entry_wait(double start_ps, double end_ps) {
  if (tb::the_env) tb::the_env->entry_wait(start_ps, end_ps);
}

void tb_path_hold(double start_ps, double end_ps) {
  if (tb::the_env) tb::the_env->path_hold(start_ps, end_ps);
}

void tb_lock_grant() {
  if (tb::the_env) tb::the_env->count_lock_grant();
}

int tb_finish(int timed_out) {
  if (!tb::the_env) return 0;
  int result = tb::the_env->finish(timed_out != 0);
  tb::the_env.reset();
#if VM_COVERAGE
  // a failing run ends in $fatal, which writes no coverage, so a failed test still counts
  if (result != 0) VerilatedCov::write();
#endif
  return result;
}

}  // extern "C"
