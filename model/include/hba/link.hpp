// Link endpoint of the bridge chips: lane capture, training, framing, replay and credits
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <memory>
#include <string>

#include "hba/common.hpp"

namespace hba {

enum class LinkRole : uint8_t { bridge, initiator };
enum class LinkState : uint8_t { down, train, up };
const char* link_state_name(LinkState state);

struct LinkConfig {
  std::string name = "link";
  unsigned lanes = 8;                     // 4 on the host link, 8 on the drive link
  LinkRole role = LinkRole::bridge;        // initiator only for back-to-back tests
  std::array<unsigned, kCreditClasses> receive_buffer{8, 24, 24, 16};  // frames per class, 1 to 31
  unsigned replay_bytes = 4096;           // frames in flight, header and CRC included
  unsigned max_unacknowledged = 512;
  unsigned replay_timeout = 2048;         // cycles
  unsigned ack_delay = 64;                // cycles a scheduled acknowledge may wait for a header
  unsigned credit_refresh = 1024;         // cycles without a header before a credit-only ACK
  unsigned training_timeout = 15000;      // cycles to UP before an initiator gives up (100 us)
  unsigned max_skew = 3;                  // cycles of lane-to-lane skew removed
  // Off by default, because payload words are taken by count and may equal the idle word.
  bool idle_inside_frame_is_bad = false;
};

struct LinkCounters {
  uint64_t cycles = 0;
  uint64_t frames_sent = 0;        // new frames, replays excluded
  uint64_t frames_replayed = 0;
  uint64_t ack_frames_sent = 0;
  uint64_t naks_sent = 0;
  uint64_t frames_delivered = 0;
  uint64_t bad_frames = 0;         // CRC, type, length or idle inside
  uint64_t duplicates = 0;
  uint64_t out_of_order = 0;
  uint64_t other_epoch = 0;        // received frames of another epoch, dropped
  uint64_t stale_sends = 0;        // queued frames of an old epoch, dropped at transmit
  uint64_t naks_received = 0;
  uint64_t naks_ignored = 0;
  uint64_t replays = 0;            // replays started
  uint64_t replay_timeouts = 0;
  uint64_t retrains = 0;
  uint64_t epoch_changes = 0;
  uint64_t training_failures = 0;  // initiator role
  uint64_t frames_corrupted = 0;   // by the fault hook
  uint64_t frames_put_back = 0;    // kept frames sent again by the fault hook
  // idle words sent while UP beyond the one between frames, by what held the queued frames
  uint64_t idle_words = 0;
  uint64_t idle_no_credit = 0;     // a frame was queued, but no queued class had credit
  uint64_t idle_no_room = 0;       // a class had credit, but the replay buffer had no room
};

// Header fields as they travel.
struct FrameHeader {
  FrameType type = FrameType::ack;
  uint8_t epoch = 0;
  bool credit_valid = false;
  uint16_t seq = 0;
  uint16_t ack = 0;
  bool nak = false;
  uint8_t credit_class = 0;
  uint8_t credit_limit = 0;
  uint8_t length = 0;
  uint32_t tag = 0;
};
std::array<uint32_t, 2> encode_header(const FrameHeader& header);
FrameHeader decode_header(uint32_t word0, uint32_t word1);

// CRC-32 (IEEE, reflected, init and final XOR 0xFFFFFFFF) over link words, lowest byte first.
uint32_t link_crc(const uint32_t* words, size_t count);

// Reception details handed with each delivered frame.
struct ReceiveInfo {
  uint64_t first_nibble_ps = 0;  // time of the rx_cycle call that brought its first bit
  uint64_t last_nibble_ps = 0;
  uint16_t seq = 0;
};

using FrameId = uint64_t;

// One end of a link, clocked once per 150 MHz cycle of each of its own clocks. Nibbles are
// one per lane, bit 0 earliest on the wire, as raw and unaligned as the pins give them.
class LinkEndpoint {
 public:
  explicit LinkEndpoint(const LinkConfig& config);
  ~LinkEndpoint();
  LinkEndpoint(const LinkEndpoint&) = delete;
  LinkEndpoint& operator=(const LinkEndpoint&) = delete;

  void rx_cycle(const uint8_t* nibbles_per_lane, uint64_t time_ps = 0);
  void tx_cycle(uint8_t* nibbles_per_lane, uint64_t time_ps = 0);
  bool clock_running() const;  // false while the dead-link hook holds the transmitter

  // Frames. The producer stamps the epoch (normally epoch()); a frame whose epoch is not
  // current when it reaches the head of its queue is dropped. Each class has its own
  // queue, served round robin under that class's credits.
  FrameId send(const Frame& frame);
  size_t queued(CreditClass cls) const;
  size_t unacknowledged() const;
  void on_receive(std::function<void(const Frame&, const ReceiveInfo&)> handler);
  void on_sent(std::function<void(FrameId, const Frame&, bool replay, uint64_t last_nibble_ps)> handler);
  void on_acknowledged(std::function<void(FrameId)> handler);
  void on_epoch_change(std::function<void(uint8_t old_epoch, uint8_t new_epoch)> handler);

  // status
  LinkState state() const;
  uint8_t epoch() const;
  bool aligned() const;
  bool far_end_up() const;             // receiver takes link words
  unsigned lane_offset(unsigned lane) const;  // chosen bit offset, 0 to 3
  unsigned lane_delay(unsigned lane) const;   // deskew cycles
  const LinkCounters& counters() const;
  const LinkConfig& config() const;

  // Receive credits: while held, frames of the class stay in the buffer and no credit returns.
  void hold_credits(CreditClass cls, bool hold);

  // fault hooks
  void corrupt_next(unsigned frames, bool include_ack_frames = false);
  void set_dead(bool dead);  // transmit nothing and stop the forwarded clock
  void force_retrain();

  // Stale frame replay. The wire words of the first new frame that matches are kept as
  // sent (header, payload and CRC), and put_back_kept() sends them once more, unchanged,
  // at the next frame boundary after the link is up. Sequence and replay state are not
  // touched, so the far end sees an old frame of whatever epoch it carried.
  void keep_next(std::function<bool(const Frame&, uint16_t seq)> match);
  bool frame_kept() const;
  const Frame& kept_frame() const;
  uint16_t kept_sequence() const;
  void put_back_kept();
  uint16_t next_sequence() const;  // of the next new frame in this epoch

  // Power-up state: untrained, nothing queued or unacknowledged, and (bridge role) no
  // epoch until the first training block. Counters, handlers and fault hooks are kept.
  void reset();
  // Bridge role: hold `epoch` as if taken from the far end, so that a first block of
  // another epoch is an epoch change (and, on the drive bridge, a QREP).
  void assume_epoch(uint8_t epoch);

  // initiator role
  void start_new_epoch();    // link loss: flush, next epoch, train

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace hba
