// Testbench environment: link wires, bridge ends, pins, monitors and the scenario in turn
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "fiber.hpp"
#include "monitors.hpp"
#include "wire.hpp"

namespace tb {

enum class Link { host = 0, drive = 1 };
enum class Dir { host_to_core = 0, core_to_host = 1, drive_to_core = 2, core_to_drive = 3 };
const char* dir_name(Dir dir);
Dir opposite(Dir dir);  // the direction that answers this one

// A bridge's end of one link: nibbles out on its own clock, raw bits in on the core's
// forwarded clock. Bit 4i+k of either word is bit k of lane i, bit 0 first.
class LinkEnd {
 public:
  virtual ~LinkEnd() = default;
  virtual uint32_t transmit(double now_ps) = 0;
  virtual void receive(uint32_t raw, double now_ps) = 0;
  virtual bool clock_on() const { return true; }
  virtual void reset_pin(bool /*asserted*/) {}
};

// Sideband pins of the top level as the bridges and board see them.
struct Pins {
  uint8_t drive_perst_n = 0;
  uint8_t drive_fault_led = 0;
  bool host_bridge_rst_n = false;
  bool drive_bridge_rst_n = false;
  bool reload_n = true;
  uint8_t status_led = 0;
};

class Env;

struct Scenario {
  std::string name;
  std::string bench;   // wiring, link or core
  std::string covers;  // design review item or model case
  double limit_us = 500;
  std::function<void(Env&)> configure;  // before time 0: parameters, link ends
  std::function<void(Env&)> run;        // the scenario body, in turns with the simulator
};

std::vector<Scenario>& scenarios();
struct RegisterScenario {
  explicit RegisterScenario(Scenario scenario) { scenarios().push_back(std::move(scenario)); }
};

class Env {
 public:
  Env(const std::string& test, uint32_t seed);
  ~Env();

  // parameters: defaults, then the scenario's configure, then +param+key=value
  double param(const std::string& key);
  void set_param(const std::string& key, double value);
  void override_param(const std::string& key, double value);
  uint32_t seed() const { return seed_; }
  std::mt19937& random() { return random_; }

  void set_end(Link link, std::unique_ptr<LinkEnd> end);

  // time and turns
  double now_ps() const { return now_ps_; }
  double now_ns() const { return now_ps_ / 1000.0; }
  void wait_ns(double ns);
  // false on time-out, which is also counted as a failure naming `what`
  bool wait_until(const std::function<bool()>& condition, double timeout_ns, const std::string& what);

  // checks
  void check(bool condition, const std::string& what);
  void fail(const std::string& what);
  void note(const std::string& text);
  uint64_t passed() const { return passed_; }
  uint64_t failed() const { return failed_; }

  // board
  void set_board_reset(bool asserted) { board_reset_ = asserted; }
  void set_bridge_clock(Link link, bool run) { clock_run_[static_cast<int>(link)] = run; }
  // the core's transmit pins and forwarded clock no longer reach the bridge (cable
  // pulled); the sniffer stays at the core's pins
  void set_core_to_bridge(Link link, bool connected) { core_reach_[static_cast<int>(link)] = connected; }
  // the 100 MHz board reference at the core's pin; the bench keeps its own time
  void set_reference_clock(bool run) { reference_run_ = run; }
  void set_drive_present_n(uint8_t value) { drive_present_n_ = value; }
  const Pins& pins() const { return pins_; }

  // links
  WordAligner& aligner(Dir dir) { return side_[static_cast<int>(dir)].post_aligner; }
  bool link_up(Dir dir) const { return side_[static_cast<int>(dir)].idle_seen; }
  unsigned wire_epoch(Dir dir) const { return side_[static_cast<int>(dir)].post_aligner.training_epoch(); }
  // epoch changes seen in the core's training blocks after the link was first up
  uint64_t epoch_changes(Link link) const { return epoch_changes_[static_cast<int>(link)]; }
  uint64_t frames(Dir dir, unsigned type) const;  // delivered frames of a type (0 every type)
  uint64_t bad_frames(Dir dir) const { return side_[static_cast<int>(dir)].bad; }
  uint64_t naks(Dir dir) const { return side_[static_cast<int>(dir)].naks; }
  double data_payload_bytes(Dir dir) const { return side_[static_cast<int>(dir)].data_bytes; }
  void on_frame(std::function<void(Dir, const WireFrame&, bool delivered)> callback) {
    frame_callbacks_.push_back(std::move(callback));
  }

  // fault injection: corrupt `count` frames in a row of type `type` (0 any type except
  // ACK) after letting `skip` such frames pass, one bit each
  void corrupt_frames(Dir dir, unsigned type, unsigned count, unsigned skip = 0);
  unsigned corruptions_done(Dir dir) const { return side_[static_cast<int>(dir)].corrupted; }
  // remove `count` frames in a row of type `type` (0 any but ACK) from the wire whole,
  // replacing every word with the idle word, after letting `skip` such frames pass
  void drop_frames(Dir dir, unsigned type, unsigned count, unsigned skip = 0);
  unsigned drops_done(Dir dir) const { return side_[static_cast<int>(dir)].dropped; }
  // flip random bits on every lane for a while, so the receiver cannot train
  void garble(Dir dir, double until_ns) { side_[static_cast<int>(dir)].garble_until_ps = until_ns * 1000.0; }
  // flip the next bit of one lane that enters the delay line
  void flip_lane_bit(Dir dir, unsigned lane) { side_[static_cast<int>(dir)].flip_lane = static_cast<int>(lane); }
  unsigned lane_flips_done(Dir dir) const { return side_[static_cast<int>(dir)].lane_flips; }

  // monitors
  StripeWriteMonitor& stripe_writes() { return stripe_writes_; }
  LatencyMonitor& latency() { return latency_; }
  CompletionOrderMonitor& completion_order() { return completion_order_; }

  // Command latency split by cause. The probe bound into the core reports the time each
  // command's first child waited for a held lock, for chunk slots and for drive credits,
  // every interval in which the command path was held (reset recovery, drive link down,
  // quiesce wait), the time its first child then spent behind the descriptors queued during
  // the hold, and every interval in which the command at the head of the queue found no
  // free parent or operation entry. The bench adds replays of the descriptor on the drive
  // link.
  struct ProbeRecord {
    double created_ps, lock_ps, slot_ps, credit_ps, wire_ps;
    double requested_ps, granted_ps, pushed_ps, given_ps;  // 0 where the first child had no such step
    double backlog_ps;
  };
  struct LatencySplit {
    uint16_t cid = 0;
    double total_ns = 0, entry_ns = 0, lock_ns = 0, slot_ns = 0, credit_ns = 0, hold_ns = 0, backlog_ns = 0,
           replay_ns = 0, rest_ns = 0;
    double command_end_ps = 0, pin_ps = 0;
    ProbeRecord probe{};
  };
  void wait_probe_present() { wait_probe_ = true; }
  void first_child_waits(const ProbeRecord& record, uint16_t cid) { probe_records_[cid].push_back(record); }
  void path_hold(double start_ps, double end_ps) { path_holds_.push_back({start_ps, end_ps}); }
  void entry_wait(double start_ps, double end_ps) { entry_waits_.push_back({start_ps, end_ps}); }
  // every latency sample so far, split; false when a sample has no probe record
  std::vector<LatencySplit> latency_split(std::vector<uint16_t>* unmatched = nullptr) const;

  void count_lock_grant() { lock_grants_++; }
  // Transfers offered to a crossing in the first cycle after its writing side left reset,
  // by the crossing's hierarchical name.
  void count_first_cycle_access(const std::string& port) { first_cycle_[port]++; }
  const std::map<std::string, uint64_t>& first_cycle_accesses() const { return first_cycle_; }
  uint64_t lock_grants() const { return lock_grants_; }

  // simulator entry points
  uint32_t source(Link link, double now_ps, double period_ps);
  void sink(Link link, double now_ps, uint32_t raw);
  uint32_t tick(double now_ps, uint32_t sideband);
  void eye_violation(const std::string& link, int lane, double offset_ps);
  int finish(bool timed_out);
  void start();

 private:
  struct Side {
    Dir dir;
    unsigned lanes = 4;
    WordAligner pre_aligner{4};
    WordAligner post_aligner{4};
    std::unique_ptr<FrameParser> pre_parser;
    std::unique_ptr<FrameParser> post_parser;
    ReceiverView receiver;
    struct Cycle {
      uint64_t index;
      uint32_t bits;
      std::vector<double> pin_ps;
    };
    std::vector<Cycle> delay;  // oldest first
    uint64_t cycles_in = 0;
    double last_ps = 0;
    double bit_ps = 1666.667;
    // corruption
    unsigned corrupt_type = 0;
    unsigned corrupt_left = 0;
    unsigned corrupt_skip = 0;
    unsigned corrupted = 0;
    bool corrupt_next_word = false;
    unsigned drop_type = 0;
    unsigned drop_left = 0;
    unsigned drop_skip = 0;
    unsigned dropped = 0;
    unsigned blank_words = 0;
    std::vector<WordAligner::Word> frame_head;  // header words of the frame being read
    double garble_until_ps = -1;
    int flip_lane = -1;
    unsigned lane_flips = 0;
    // results
    bool idle_seen = false;
    bool ever_up = false;
    uint64_t bad = 0;
    uint64_t naks = 0;
    double data_bytes = 0;
    std::map<unsigned, uint64_t> delivered;
    unsigned last_epoch = 0;
    uint64_t last_blocks = 0;
  };

  Side& side(Dir dir) { return side_[static_cast<int>(dir)]; }
  void pre_frame(Side& side, const WireFrame& frame);
  void post_frame(Side& side, const WireFrame& frame);
  void flip_bit(Side& side, const WordAligner::Word& word, unsigned bit);
  void set_word(Side& side, const WordAligner::Word& word, uint32_t value);
  void pass_through(Side& side, uint32_t bits, const std::vector<double>& pin_ps, double now_ps);
  void sniff_post(Side& side, const Side::Cycle& cycle);
  void resume_scenario();
  void check_latency_split();
  void print_first_child_steps(const LatencySplit& split) const;

  std::string test_;
  uint32_t seed_;
  std::mt19937 random_;
  std::map<std::string, double> params_;
  std::map<std::string, double> overrides_;
  const Scenario* scenario_ = nullptr;
  std::unique_ptr<LinkEnd> end_[2];
  Side side_[4];
  std::vector<std::function<void(Dir, const WireFrame&, bool)>> frame_callbacks_;
  StripeWriteMonitor stripe_writes_;
  LatencyMonitor latency_;
  CompletionOrderMonitor completion_order_;
  uint64_t epoch_changes_[2] = {0, 0};
  uint64_t drive_epoch_serial_ = 0;

  double now_ps_ = 0;
  Pins pins_;
  bool board_reset_ = true;
  bool clock_run_[2] = {true, true};
  bool core_reach_[2] = {true, true};
  bool reference_run_ = true;
  uint8_t drive_present_n_ = 0;

  std::unique_ptr<Fiber> fiber_;
  std::function<bool()> waiting_for_;
  double wait_deadline_ps_ = 0;
  bool wait_met_ = false;
  bool trace_frames_ = false;

  uint64_t passed_ = 0;
  uint64_t failed_ = 0;
  uint64_t eye_violations_ = 0;
  uint64_t lock_grants_ = 0;

  bool wait_probe_ = false;
  std::map<uint16_t, std::vector<ProbeRecord>> probe_records_;       // by CID
  std::map<uint16_t, std::vector<double>> command_ends_;              // delivered CMD frames by CID
  std::vector<std::pair<double, double>> path_holds_;
  std::vector<std::pair<double, double>> entry_waits_;
  std::vector<std::pair<double, double>> replays_;                    // core to drive, lost frame to next delivery
  double replay_open_ps_ = -1;
  std::map<std::string, uint64_t> first_cycle_;
  uint64_t failures_printed_ = 0;
};

Env& env();

}  // namespace tb
