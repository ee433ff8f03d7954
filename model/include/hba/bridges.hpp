// Host bridge and drive bridge models
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <utility>
#include <vector>

#include "hba/common.hpp"
#include "hba/events.hpp"
#include "hba/link.hpp"

namespace hba {

// Fault hooks that hold one chosen item back. A hold either ends by itself after its
// extra time or waits for its release call.
constexpr uint64_t kHoldForever = UINT64_MAX;

struct Hold {
  bool armed = false;     // waiting for its match
  bool taken = false;     // an item matched and is held
  bool released = false;  // the item went on
  bool lost = false;      // the item was given up at a new epoch while held
  uint64_t id = 0;        // child serial at the drive bridge, CID at the host bridge
  uint64_t taken_ps = 0;
  uint64_t released_ps = 0;
};

struct HostBridgeConfig {
  LinkConfig link = [] {
    LinkConfig config;
    config.name = "host";
    config.lanes = 4;
    config.receive_buffer = {16, 4, 24, 16};
    return config;
  }();
};

struct RegisterResponse {
  unsigned request = 0;
  uint16_t address = 0;
  bool write = false;
  bool error = false;  // no register at the address
  uint32_t data = 0;
  uint64_t time_ps = 0;
};

struct HostCounters {
  uint64_t commands_sent = 0;
  uint64_t write_requests = 0;
  uint64_t write_requests_unknown = 0;  // CID not open, answered with nothing
  uint64_t read_frames = 0;
  uint64_t completions = 0;
  uint64_t completions_unknown = 0;
  uint64_t resets = 0;
  uint64_t commands_lost = 0;           // open at a host reset
};

// The host side: sends commands and register requests, answers WREQ from the data it
// holds, and resolves RDATA by parent at each CPL.
class HostBridge {
 public:
  explicit HostBridge(const HostBridgeConfig& config = {});
  ~HostBridge();
  HostBridge(const HostBridge&) = delete;
  HostBridge& operator=(const HostBridge&) = delete;

  // per cycle of the bridge's receive (forwarded) and transmit clocks
  void rx_cycle(const uint8_t* nibbles_per_lane, uint64_t time_ps);
  void tx_cycle(uint8_t* nibbles_per_lane, uint64_t time_ps);
  bool clock_running() const;
  LinkEndpoint& link();

  // Queue a command. A write needs one block of data per command block. Returns false
  // (and queues nothing) when the CID is still open.
  bool submit(const HostCommand& command, std::vector<Block> data = {});
  bool command_open(uint16_t cid) const;
  size_t open_commands() const;

  // registers; each returns the request number
  unsigned register_read(uint16_t address);
  unsigned register_write(uint16_t address, uint32_t data);
  std::optional<RegisterResponse> take_register_response(unsigned request);

  // Completions in arrival order (also reported to observers).
  std::vector<Completion> take_completions();

  // Late host data. The eight WDATA frames of the first WREQ that matches leave
  // `extra_ps` after the WREQ arrived, or at release_write_data(). They keep the tag and
  // epoch of that WREQ even if its command has ended meanwhile. Each call arms one more
  // hold and returns its number.
  unsigned hold_write_data(std::function<bool(uint16_t cid, unsigned block, uint32_t tag)> match,
                           uint64_t extra_ps = kHoldForever);
  void release_write_data(unsigned hold);
  const Hold& write_data_hold(unsigned hold) const;
  uint32_t held_write_tag(unsigned hold) const;  // WREQ tag of the held frames

  void add_observer(HostObserver* observer);
  const HostCounters& counters() const;
  const std::vector<std::string>& violations() const;  // protocol breaches by the core

 private:
  struct State;
  std::unique_ptr<State> state_;
};

struct DriveBridgeConfig {
  LinkConfig link = [] {
    LinkConfig config;
    config.name = "drive";
    config.lanes = 8;
    config.receive_buffer = {4, 24, 24, 4};
    return config;
  }();
  uint64_t latency_ps = 20'000'000;  // media access time of one child
  unsigned max_outstanding = 16;     // children running at once per member
};

// What happens at an epoch change to an old-epoch write whose data had fully arrived.
enum class InFlightPolicy : uint8_t { carry_out, drop, alternate };

struct WriteRecord {
  uint64_t serial = 0;
  unsigned parent = 0;
  unsigned stripe_op = 0;
  uint32_t stripe = 0;
  uint8_t epoch = 0;
  uint64_t time_ps = 0;
};

struct DescriptorRecord {
  uint64_t serial = 0;
  Descriptor desc;
  uint8_t epoch = 0;
  uint64_t time_ps = 0;  // first nibble at the pins
};

struct DriveCounters {
  uint64_t descriptors = 0;
  uint64_t reads = 0;
  uint64_t writes = 0;
  uint64_t aborts_taken = 0;
  uint64_t aborts_ignored = 0;
  uint64_t data_dropped = 0;       // DWDATA matching no open write child
  uint64_t failed = 0;             // by the fault hook
  uint64_t absent = 0;             // children for an absent member
  uint64_t old_epoch_carried = 0;
  uint64_t old_epoch_dropped = 0;
  uint64_t quiesce_reports = 0;
  uint64_t resets = 0;
};

// The drive side: eight sparse members behind one link.
class DriveBridge {
 public:
  explicit DriveBridge(const DriveBridgeConfig& config = {});
  ~DriveBridge();
  DriveBridge(const DriveBridge&) = delete;
  DriveBridge& operator=(const DriveBridge&) = delete;

  void rx_cycle(const uint8_t* nibbles_per_lane, uint64_t time_ps);
  void tx_cycle(uint8_t* nibbles_per_lane, uint64_t time_ps);
  bool clock_running() const;
  LinkEndpoint& link();

  // members
  Block block(unsigned member, uint64_t lba) const;
  void preload(unsigned member, uint64_t lba, const Block& data);
  std::vector<std::pair<unsigned, uint64_t>> written_blocks() const;
  const std::vector<WriteRecord>& write_history(unsigned member, uint64_t lba) const;
  const std::vector<DescriptorRecord>& descriptors() const;
  size_t open_children() const;

  // fault hooks
  void fail_next(std::function<bool(const Descriptor&)> match, Status status, unsigned count = 1);
  void set_in_flight_policy(InFlightPolicy policy);
  void set_member_absent(unsigned member, bool absent);
  bool member_absent(unsigned member) const;
  void set_latency(uint64_t latency_ps);

  // Slow child. The first child that matches runs `extra_ps` longer than the latency, or
  // until release_child(). It keeps its place among its member's running children.
  void hold_child(std::function<bool(const Descriptor&)> match, uint64_t extra_ps = kHoldForever);
  void release_child();
  const Hold& child_hold() const;

  // Late DCPL. The child that matches finishes as usual, but its DCPL is queued
  // `extra_ps` after it was due, or at release_completion(). Observers hear of the
  // completion when the DCPL is queued. A held DCPL of an old epoch is never sent.
  void hold_completion(std::function<bool(const Descriptor&)> match, uint64_t extra_ps = kHoldForever);
  void release_completion();
  const Hold& completion_hold() const;

  // Reset pin. While it is asserted the bridge sends nothing, stops its forwarded clock
  // and ignores its receive lanes. It forgets its children, epoch, sequence numbers and
  // credits but keeps the media, and once released takes its epoch from the first
  // training block and sends no QREP.
  void set_reset(bool asserted);
  bool in_reset() const;

  // Late quiesce report. The next QREP is queued `delay_ps` after the old epoch is quiet.
  void delay_next_quiesce(uint64_t delay_ps);
  uint64_t last_quiesce_ps() const;  // when the last QREP was queued

  void add_observer(DriveObserver* observer);
  const DriveCounters& counters() const;
  const std::vector<std::string>& violations() const;  // protocol breaches by the core

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace hba
