#include "hba/link.hpp"

#include <deque>
#include <vector>

namespace hba {

const char* link_state_name(LinkState state) {
  switch (state) {
    case LinkState::down: return "DOWN";
    case LinkState::train: return "TRAIN";
    case LinkState::up: return "UP";
  }
  return "unknown";
}

std::array<uint32_t, 2> encode_header(const FrameHeader& h) {
  uint32_t word0 = (uint32_t(h.type) & 0xF) | uint32_t(h.epoch & 7) << 4 | uint32_t(h.credit_valid) << 7 |
                   uint32_t(h.seq & 0x3FF) << 8 | uint32_t(h.ack & 0x3FF) << 18 | uint32_t(h.nak) << 28 |
                   uint32_t(h.credit_class & 3) << 30;
  uint32_t word1 = uint32_t(h.credit_limit & 0x3F) | uint32_t(h.length) << 6 | (h.tag & 0x3FFFF) << 14;
  return {word0, word1};
}

FrameHeader decode_header(uint32_t word0, uint32_t word1) {
  FrameHeader h;
  h.type = static_cast<FrameType>(word0 & 0xF);
  h.epoch = (word0 >> 4) & 7;
  h.credit_valid = (word0 >> 7) & 1;
  h.seq = (word0 >> 8) & 0x3FF;
  h.ack = (word0 >> 18) & 0x3FF;
  h.nak = (word0 >> 28) & 1;
  h.credit_class = (word0 >> 30) & 3;
  h.credit_limit = word1 & 0x3F;
  h.length = (word1 >> 6) & 0xFF;
  h.tag = (word1 >> 14) & 0x3FFFF;
  return h;
}

uint32_t link_crc(const uint32_t* words, size_t count) {
  static const auto table = [] {
    std::array<uint32_t, 256> t{};
    for (uint32_t i = 0; i < 256; ++i) {
      uint32_t c = i;
      for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      t[i] = c;
    }
    return t;
  }();
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t w = 0; w < count; ++w)
    for (unsigned b = 0; b < 4; ++b) crc = table[(crc ^ (words[w] >> (8 * b))) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

namespace {

constexpr unsigned kBlockNibbles = 16;
constexpr unsigned kTimeRing = 64;
constexpr unsigned kCreditDelay = 16;  // cycles a changed credit limit waits for a header

// Fixed nibbles of the training block; the status and epoch nibbles only have their
// upper bits fixed at zero.
bool training_block(uint64_t nibbles) {
  auto at = [&](unsigned i) { return unsigned(nibbles >> (4 * i)) & 0xF; };
  if (at(0) != 0xF || at(1) || at(2) || at(3)) return false;
  if (at(4) & 0xC) return false;
  if (at(5) & 0x8) return false;
  if (at(6) || at(7)) return false;
  for (unsigned i = 8; i < 12; ++i)
    if (at(i) != 0xA) return false;
  if (at(12) != 0x5 || at(13) != 0x5 || at(14) || at(15)) return false;
  return true;
}

struct Lane {
  uint8_t history = 0;                       // last eight bits, oldest in bit 0
  std::array<uint64_t, 4> window{};          // last 16 windows per offset, newest in the top nibble
  std::array<uint64_t, 4> last_block_end{};  // cycle of the last valid block end per offset
  std::array<unsigned, 4> in_row{};
  int offset = -1;
  unsigned delay = 0;
};

struct ReplayEntry {
  FrameId id;
  Frame frame;
  uint16_t seq;
  unsigned bytes;
};

struct Queued {
  FrameId id;
  Frame frame;
};

unsigned frame_bytes(const Frame& frame) { return 4u * (3u + unsigned(frame.payload.size())); }

}  // namespace

struct LinkEndpoint::State {
  LinkConfig config;
  LinkCounters counters;
  LinkState state = LinkState::train;
  uint8_t epoch = 0;
  bool has_epoch = false;  // bridge role: an epoch taken from the far end
  bool dead = false;

  std::function<void(const Frame&, const ReceiveInfo&)> receive_handler;
  std::function<void(FrameId, const Frame&, bool, uint64_t)> sent_handler;
  std::function<void(FrameId)> acknowledged_handler;
  std::function<void(uint8_t, uint8_t)> epoch_handler;

  // receive lanes
  std::vector<Lane> lanes;
  uint64_t rx_cycles = 0;
  std::array<uint64_t, kTimeRing> rx_times{};
  bool rx_aligned = false;
  uint64_t block_end = 0;      // a deskewed block end cycle
  bool rx_words = false;       // far end is UP, the receiver takes link words
  unsigned half = 0;           // host link: next nibble set is the upper half
  uint32_t low_half = 0;
  uint64_t word_first_cycle = 0;
  unsigned training_seen = 0;  // consecutive training blocks while taking words
  uint64_t last_training_end = 0;
  bool far_aligned = false;
  bool far_ready = false;

  // frame receiver
  enum class Rx { hunt, header, payload, crc, skip } rx = Rx::hunt;
  std::vector<uint32_t> rx_frame;
  unsigned rx_length = 0;
  uint64_t rx_first_ps = 0;
  uint16_t expected_seq = 0;
  bool nak_sent = false;
  bool nak_pending = false;
  bool ack_scheduled = false;
  uint64_t ack_scheduled_at = 0;
  std::array<unsigned, kCreditClasses> taken{};
  std::array<unsigned, kCreditClasses> held{};
  std::array<bool, kCreditClasses> hold{};
  std::array<bool, kCreditClasses> credit_dirty{};
  unsigned credit_rotation = 0;

  // transmitter
  uint64_t tx_cycles = 0;
  unsigned tx_nibble = 0;       // training block position
  unsigned blocks_sent_ready = 0;
  bool tx_words = false;
  unsigned tx_half = 0;
  uint32_t tx_word = 0;
  bool tx_word_last = false;    // host link: the word going out ends a frame
  bool tx_block_ready = false;  // the training block going out has ready set
  std::deque<uint32_t> tx_frame;  // words of the frame being sent
  bool tx_frame_is_data = false;
  FrameId tx_frame_id = 0;
  Frame tx_frame_copy;
  bool tx_frame_replay = false;
  bool tx_gap_needed = true;
  uint64_t last_header_cycle = 0;
  uint64_t train_started = 0;
  std::array<std::deque<Queued>, kCreditClasses> queues;
  unsigned class_rotation = 0;
  std::deque<ReplayEntry> replay;
  unsigned replay_used = 0;
  uint16_t next_seq = 0;
  bool replaying = false;
  size_t replay_index = 0;
  unsigned replay_timer = 0;
  unsigned replay_count = 0;
  std::array<uint8_t, kCreditClasses> limit{};
  std::array<bool, kCreditClasses> limit_valid{};
  std::array<unsigned, kCreditClasses> sent{};
  FrameId next_id = 1;
  unsigned corrupt = 0;
  bool corrupt_acks = false;

  // stale frame replay
  std::function<bool(const Frame&, uint16_t)> keep_match;
  bool kept = false;
  Frame kept_frame;
  uint16_t kept_seq = 0;
  std::vector<uint32_t> kept_words;
  bool put_back_pending = false;

  explicit State(const LinkConfig& c) : config(c), lanes(c.lanes) { credit_dirty.fill(true); }

  bool host_link() const { return config.lanes == 4; }

  // receive side

  void lane_cycle(Lane& lane, uint8_t nibble) {
    lane.history = uint8_t((lane.history >> 4) | ((nibble & 0xF) << 4));
    for (unsigned o = 0; o < 4; ++o) {
      uint64_t w = (lane.history >> o) & 0xF;
      lane.window[o] = (lane.window[o] >> 4) | (w << 60);
      if (training_block(lane.window[o])) {
        lane.in_row[o] = lane.last_block_end[o] + kBlockNibbles == rx_cycles ? lane.in_row[o] + 1 : 1;
        lane.last_block_end[o] = rx_cycles;
      } else if (lane.last_block_end[o] + kBlockNibbles < rx_cycles) {
        lane.in_row[o] = 0;
      }
    }
  }

  unsigned deskewed(const Lane& lane) const {
    return unsigned(lane.window[lane.offset] >> (4 * (15 - lane.delay))) & 0xF;
  }

  // Every lane shows blocks at one offset, and their ends fall within the skew we remove.
  bool find_alignment(unsigned min_row, bool commit) {
    std::vector<int> offsets(lanes.size(), -1);
    for (unsigned l = 0; l < lanes.size(); ++l) {
      unsigned best = 0;
      for (unsigned o = 0; o < 4; ++o)
        if (lanes[l].in_row[o] >= min_row && lanes[l].in_row[o] > best &&
            lanes[l].last_block_end[o] + kBlockNibbles > rx_cycles)
          best = lanes[l].in_row[o], offsets[l] = int(o);
      if (offsets[l] < 0) return false;
    }
    for (unsigned reference = 0; reference < lanes.size(); ++reference) {
      uint64_t latest = lanes[reference].last_block_end[offsets[reference]];
      bool fits = true;
      std::vector<unsigned> delays(lanes.size());
      for (unsigned l = 0; l < lanes.size() && fits; ++l) {
        uint64_t end = lanes[l].last_block_end[offsets[l]];
        unsigned delay = unsigned((latest % kBlockNibbles + kBlockNibbles - end % kBlockNibbles) % kBlockNibbles);
        delays[l] = delay;
        fits = delay <= config.max_skew;
      }
      if (!fits) continue;
      if (commit) {
        for (unsigned l = 0; l < lanes.size(); ++l) lanes[l].offset = offsets[l], lanes[l].delay = delays[l];
        block_end = latest;
      }
      return true;
    }
    return false;
  }

  // Status and epoch of the block that just ended on every deskewed lane. A lane delayed
  // by d cycles has shifted its block down by d nibbles since it ended.
  void receive_block_fields() {
    auto field = [](const Lane& lane, unsigned nibble) {
      return int((lane.window[lane.offset] >> (4 * (nibble - lane.delay))) & 0xF);
    };
    int status = field(lanes[0], 4);
    int far_epoch = field(lanes[0], 5);
    for (const Lane& lane : lanes)
      if (field(lane, 4) != status || field(lane, 5) != far_epoch) return;
    far_aligned = far_aligned || (status & 1);
    if (status & 2) far_ready = true;
    if (config.role != LinkRole::bridge) return;
    // a bridge fresh from power-up or reset has no old epoch to report
    if (!has_epoch) {
      has_epoch = true;
      epoch = uint8_t(far_epoch);
      flush();
    } else if (uint8_t(far_epoch) != epoch) {
      adopt_epoch(uint8_t(far_epoch));
    }
  }

  void rx_step(const uint8_t* nibbles, uint64_t time_ps) {
    ++rx_cycles;
    rx_times[rx_cycles % kTimeRing] = time_ps;
    for (unsigned l = 0; l < lanes.size(); ++l) lane_cycle(lanes[l], nibbles[l]);

    // The far end may restart its blocks at any cycle, so the offsets, delays and block
    // phase are taken again from every block while training.
    if (!rx_words) {
      if (find_alignment(4, true)) {
        rx_aligned = true;
      } else if (rx_aligned) {
        bool fresh = true;
        for (const Lane& lane : lanes)
          fresh = fresh && lane.last_block_end[lane.offset] + 2 * kBlockNibbles > rx_cycles;
        if (!fresh) {
          rx_aligned = false;
          for (Lane& lane : lanes) lane.offset = -1;
        }
      }
      if (rx_aligned) {
        bool whole = true;
        for (const Lane& lane : lanes) whole = whole && lane.last_block_end[lane.offset] + lane.delay == rx_cycles;
        if (whole) {
          block_end = rx_cycles;
          receive_block_fields();
        }
        bool ready = far_aligned;
        // a ready receiver that finds no marker at a block boundary takes link words from here
        if (ready && rx_cycles == block_end + 1 && !marker_on_every_lane()) {
          rx_words = true;
          half = 0;
          rx = Rx::hunt;
          training_seen = 0;
        }
      }
    }
    if (rx_words) {
      take_nibbles();
      // a far end that is training again sends whole blocks on every deskewed lane
      bool all_blocks = true;
      for (const Lane& lane : lanes) all_blocks = all_blocks && lane.last_block_end[lane.offset] + lane.delay == rx_cycles;
      if (all_blocks) {
        training_seen = last_training_end + kBlockNibbles == rx_cycles ? training_seen + 1 : 1;
        last_training_end = rx_cycles;
        if (training_seen >= 2) enter_train(false);
      }
    }
  }

  bool marker_on_every_lane() const {
    for (const Lane& lane : lanes)
      if (deskewed(lane) != 0xF) return false;
    return true;
  }

  void take_nibbles() {
    uint32_t bits = 0;
    unsigned lanes_count = unsigned(lanes.size());
    for (unsigned l = 0; l < lanes_count; ++l) bits |= uint32_t(deskewed(lanes[l])) << (4 * l);
    if (!host_link()) {
      word_first_cycle = rx_cycles;
      receive_word(bits);
      return;
    }
    if (half == 0) {
      low_half = bits;
      word_first_cycle = rx_cycles;
      half = 1;
    } else {
      half = 0;
      receive_word(low_half | bits << 16);
    }
  }

  uint64_t first_bit_time() const {
    unsigned delay = 0;
    for (const Lane& lane : lanes) delay = std::max(delay, lane.delay);
    uint64_t cycle = word_first_cycle - delay - 1;
    return rx_times[cycle % kTimeRing];
  }

  void bad_frame() {
    ++counters.bad_frames;
    if (!nak_sent) nak_pending = true, nak_sent = true;
  }

  void receive_word(uint32_t word) {
    switch (rx) {
      case Rx::skip:
        if (word == kIdleWord) rx = Rx::hunt;
        return;
      case Rx::hunt:
        if (word == kIdleWord) return;
        rx_frame.assign(1, word);
        rx_first_ps = first_bit_time();
        rx = Rx::header;
        return;
      case Rx::header: {
        rx_frame.push_back(word);
        FrameHeader h = decode_header(rx_frame[0], rx_frame[1]);
        if (!frame_type_known(unsigned(h.type)) || h.length != frame_words(h.type)) {
          bad_frame();
          rx = Rx::skip;
          return;
        }
        rx_length = h.length;
        rx = rx_length ? Rx::payload : Rx::crc;
        return;
      }
      case Rx::payload:
        if (word == kIdleWord && config.idle_inside_frame_is_bad) {
          bad_frame();
          rx = Rx::hunt;
          return;
        }
        rx_frame.push_back(word);
        if (rx_frame.size() == 2 + rx_length) rx = Rx::crc;
        return;
      case Rx::crc:
        rx = Rx::hunt;
        if (link_crc(rx_frame.data(), rx_frame.size()) != word) {
          bad_frame();
          rx = word == kIdleWord ? Rx::hunt : Rx::skip;
          return;
        }
        good_frame();
        return;
    }
  }

  void good_frame() {
    FrameHeader h = decode_header(rx_frame[0], rx_frame[1]);
    if (h.epoch != epoch) {
      ++counters.other_epoch;
      return;
    }
    uint16_t ahead = (h.seq - expected_seq) & 0x3FF;
    uint16_t behind = (expected_seq - h.seq) & 0x3FF;
    bool duplicate = h.type != FrameType::ack && behind >= 1 && behind <= 511;
    take_acknowledge(h.ack, h.type == FrameType::ack && h.nak);
    // a replayed copy may carry a limit older than one already taken
    if (h.credit_valid && !duplicate) take_credit(h.credit_class, h.credit_limit);
    if (h.type == FrameType::ack) return;

    if (ahead == 0) {
      expected_seq = (expected_seq + 1) & 0x3FF;
      nak_sent = false;
      schedule_ack();
      ++counters.frames_delivered;
      CreditClass cls = frame_class(h.type);
      unsigned c = unsigned(cls);
      if (hold[c]) ++held[c];
      else taken[c] = (taken[c] + 1) & 63, credit_dirty[c] = true;
      if (receive_handler) {
        Frame frame;
        frame.type = h.type;
        frame.epoch = h.epoch;
        frame.tag = h.tag;
        frame.payload.assign(rx_frame.begin() + 2, rx_frame.end());
        ReceiveInfo info;
        info.first_nibble_ps = rx_first_ps;
        info.last_nibble_ps = rx_times[rx_cycles % kTimeRing];
        info.seq = h.seq;
        receive_handler(frame, info);
      }
    } else if (duplicate) {
      ++counters.duplicates;
      schedule_ack();
    } else {
      ++counters.out_of_order;
      if (!nak_sent) nak_pending = true, nak_sent = true;
    }
  }

  void schedule_ack() {
    if (!ack_scheduled) ack_scheduled = true, ack_scheduled_at = tx_cycles;
  }

  void take_credit(unsigned cls, uint8_t value) {
    // A limit behind the one held is stale (a replayed header) and would hand out credit
    // twice. Limits move ahead by at most one buffer, which is below 32 frames.
    if (limit_valid[cls] && ((value - limit[cls]) & 63) >= 32) return;
    limit[cls] = value;
    limit_valid[cls] = true;
  }

  void take_acknowledge(uint16_t ack, bool nak) {
    if (nak) ++counters.naks_received;
    bool progress = false;
    if (!replay.empty()) {
      uint16_t oldest = replay.front().seq;
      uint16_t span = (ack - oldest) & 0x3FF;
      if (span < replay.size()) {
        for (unsigned i = 0; i <= span; ++i) {
          ReplayEntry entry = std::move(replay.front());
          replay.pop_front();
          replay_used -= entry.bytes;
          if (acknowledged_handler) acknowledged_handler(entry.id);
        }
        replay_index = replay_index > size_t(span) + 1 ? replay_index - span - 1 : 0;
        progress = true;
        replay_count = 0;
        replay_timer = 0;
        if (replay.empty()) replaying = false;
      }
    }
    if (!nak) return;
    if (replay.empty() || (replaying && !progress)) {
      ++counters.naks_ignored;
      return;
    }
    start_replay();
  }

  void start_replay() {
    replaying = true;
    replay_index = 0;
    replay_timer = 0;
    ++counters.replays;
    if (++replay_count >= 4) enter_train(true);
  }

  // state changes

  void enter_train(bool count) {
    if (count) ++counters.retrains;
    else if (state == LinkState::up) ++counters.retrains;
    state = LinkState::train;
    train_started = tx_cycles;
    rx_words = false;
    rx_aligned = false;
    for (Lane& lane : lanes) lane.offset = -1;
    far_aligned = false;
    far_ready = false;
    rx = Rx::hunt;
    blocks_sent_ready = 0;
    replay_count = 0;
    if (!replay.empty()) replaying = true, replay_index = 0;
    // the word in flight is abandoned; its frame stays in the replay buffer
    tx_words = false;
    tx_frame.clear();
    tx_half = 0;
    tx_nibble = 0;
  }

  void flush() {
    replay.clear();
    replay_used = 0;
    replaying = false;
    replay_index = 0;
    replay_timer = 0;
    replay_count = 0;
    next_seq = 0;
    expected_seq = 0;
    nak_sent = false;
    nak_pending = false;
    ack_scheduled = false;
    taken.fill(0);
    held.fill(0);
    sent.fill(0);
    limit.fill(0);
    limit_valid.fill(false);
    credit_dirty.fill(true);
    tx_frame.clear();
  }

  void adopt_epoch(uint8_t next) {
    uint8_t old = epoch;
    epoch = next & 7;
    ++counters.epoch_changes;
    flush();
    if (epoch_handler) epoch_handler(old, epoch);
  }

  // transmit side

  uint8_t advertised(unsigned c) const { return uint8_t((taken[c] + config.receive_buffer[c]) & 63); }

  std::vector<uint32_t> build(const Frame& frame, uint16_t seq, bool nak) {
    FrameHeader h;
    h.type = frame.type;
    h.epoch = frame.epoch;
    h.seq = frame.type == FrameType::ack ? 0 : seq;
    h.ack = (expected_seq - 1) & 0x3FF;
    h.nak = nak;
    h.length = uint8_t(frame.payload.size());
    h.tag = frame.tag;
    unsigned c = credit_rotation;
    for (unsigned i = 0; i < kCreditClasses; ++i) {
      unsigned candidate = (credit_rotation + i) % kCreditClasses;
      if (credit_dirty[candidate]) {
        c = candidate;
        break;
      }
    }
    credit_rotation = (c + 1) % kCreditClasses;
    h.credit_valid = true;
    h.credit_class = uint8_t(c);
    h.credit_limit = advertised(c);
    credit_dirty[c] = false;
    ack_scheduled = false;
    last_header_cycle = tx_cycles;

    auto header = encode_header(h);
    std::vector<uint32_t> words{header[0], header[1]};
    words.insert(words.end(), frame.payload.begin(), frame.payload.end());
    uint32_t crc = link_crc(words.data(), words.size());
    bool corrupt_this = corrupt && (frame.type != FrameType::ack || corrupt_acks);
    if (corrupt_this) {
      --corrupt;
      ++counters.frames_corrupted;
      crc ^= 0x00010000;
    }
    words.push_back(crc);
    return words;
  }

  bool credit_available(unsigned c) const {
    unsigned credit = (limit[c] - sent[c]) & 63;
    return limit_valid[c] && credit != 0 && credit < 32;
  }

  uint32_t next_word(bool& last) {
    last = false;
    if (!tx_frame.empty()) {
      uint32_t word = tx_frame.front();
      tx_frame.pop_front();
      tx_gap_needed = true;
      last = tx_frame.empty();
      return word;
    }
    if (tx_gap_needed) {
      tx_gap_needed = false;
      return kIdleWord;
    }

    // a kept frame goes first, so it meets a receiver that has just started an epoch
    if (put_back_pending) {
      put_back_pending = false;
      ++counters.frames_put_back;
      tx_frame.assign(kept_words.begin(), kept_words.end());
      tx_frame_is_data = false;
      return next_word(last);
    }

    // NAK at once, then replays, then acknowledges that waited too long, then new frames
    Frame frame;
    frame.epoch = epoch;
    if (nak_pending) {
      nak_pending = false;
      ++counters.naks_sent;
      ++counters.ack_frames_sent;
      load(build(frame, 0, true), 0, frame, false);
      return next_word(last);
    }
    if (replaying && replay_index < replay.size()) {
      ReplayEntry& entry = replay[replay_index++];
      if (replay_index >= replay.size()) replaying = false;
      ++counters.frames_replayed;
      load(build(entry.frame, entry.seq, false), entry.id, entry.frame, true);
      return next_word(last);
    }
    replaying = false;
    bool ack_due = ack_scheduled && tx_cycles - ack_scheduled_at >= config.ack_delay;
    bool credit_due = false;
    for (unsigned c = 0; c < kCreditClasses; ++c) credit_due = credit_due || credit_dirty[c];
    credit_due = credit_due && tx_cycles - last_header_cycle >= kCreditDelay;
    bool refresh_due = tx_cycles - last_header_cycle >= config.credit_refresh;
    bool queued_any = false, no_room = false;
    for (unsigned i = 0; i < kCreditClasses; ++i) {
      unsigned c = (class_rotation + i) % kCreditClasses;
      std::deque<Queued>& queue = queues[c];
      while (!queue.empty() && queue.front().frame.epoch != epoch) {
        queue.pop_front();
        ++counters.stale_sends;
      }
      queued_any = queued_any || !queue.empty();
      if (queue.empty() || !credit_available(c)) continue;
      unsigned bytes = frame_bytes(queue.front().frame);
      if (replay_used + bytes > config.replay_bytes || replay.size() >= config.max_unacknowledged) {
        no_room = true;
        continue;
      }
      Queued item = std::move(queue.front());
      queue.pop_front();
      class_rotation = (c + 1) % kCreditClasses;
      sent[c] = (sent[c] + 1) & 63;
      replay.push_back(ReplayEntry{item.id, item.frame, next_seq, bytes});
      replay_used += bytes;
      ++counters.frames_sent;
      uint16_t seq = next_seq;
      next_seq = (next_seq + 1) & 0x3FF;
      std::vector<uint32_t> words = build(item.frame, seq, false);
      if (keep_match && !kept && keep_match(item.frame, seq)) {
        kept = true;
        kept_frame = item.frame;
        kept_seq = seq;
        kept_words = words;
      }
      load(std::move(words), item.id, item.frame, false);
      return next_word(last);
    }
    if (ack_due || credit_due || refresh_due) {
      ++counters.ack_frames_sent;
      load(build(frame, 0, false), 0, frame, false);
      return next_word(last);
    }
    ++counters.idle_words;
    if (no_room) ++counters.idle_no_room;
    else if (queued_any) ++counters.idle_no_credit;
    return kIdleWord;
  }

  void load(std::vector<uint32_t> words, FrameId id, const Frame& frame, bool replay_copy) {
    tx_frame.assign(words.begin(), words.end());
    tx_frame_id = id;
    tx_frame_is_data = frame.type != FrameType::ack;
    tx_frame_replay = replay_copy;
    if (tx_frame_is_data) tx_frame_copy = frame;
  }

  void tx_step(uint8_t* nibbles, uint64_t time_ps) {
    ++tx_cycles;
    if (dead) {
      for (unsigned l = 0; l < lanes.size(); ++l) nibbles[l] = 0;
      return;
    }
    if (config.role == LinkRole::initiator && state != LinkState::up &&
        tx_cycles - train_started > config.training_timeout) {
      ++counters.training_failures;
      new_epoch();
    }
    if (!tx_words) {
      train_cycle(nibbles);
      return;
    }

    // replay timer
    if (!replay.empty()) {
      if (++replay_timer >= config.replay_timeout) {
        ++counters.replay_timeouts;
        start_replay();
        if (!tx_words) {
          train_cycle(nibbles);
          return;
        }
      }
    } else {
      replay_timer = 0;
    }

    bool last_nibble = false;
    if (!host_link()) {
      tx_word = next_word(last_nibble);
      for (unsigned l = 0; l < lanes.size(); ++l) nibbles[l] = (tx_word >> (4 * l)) & 0xF;
    } else if (tx_half == 0) {
      tx_word = next_word(tx_word_last);
      for (unsigned l = 0; l < 4; ++l) nibbles[l] = (tx_word >> (4 * l)) & 0xF;
    } else {
      for (unsigned l = 0; l < 4; ++l) nibbles[l] = (tx_word >> (16 + 4 * l)) & 0xF;
      last_nibble = tx_word_last;
    }
    if (host_link()) tx_half ^= 1;
    if (last_nibble && tx_frame_is_data && sent_handler)
      sent_handler(tx_frame_id, tx_frame_copy, tx_frame_replay, time_ps);
  }

  void train_cycle(uint8_t* nibbles) {
    bool ready = rx_aligned && far_aligned;
    unsigned value = 0;
    switch (tx_nibble) {
      case 0: value = 0xF; break;
      case 4: value = unsigned(rx_aligned) | unsigned(ready) << 1; break;
      case 5: value = epoch & 7; break;
      case 8: case 9: case 10: case 11: value = 0xA; break;
      case 12: case 13: value = 0x5; break;
      default: value = 0; break;
    }
    for (unsigned l = 0; l < lanes.size(); ++l) nibbles[l] = uint8_t(value);
    if (tx_nibble == 4) tx_block_ready = ready;
    if (++tx_nibble < kBlockNibbles) return;
    tx_nibble = 0;
    if (tx_block_ready) ++blocks_sent_ready;
    if (blocks_sent_ready >= 8 && far_ready) {
      state = LinkState::up;
      tx_words = true;
      tx_half = 0;
      tx_gap_needed = true;
      last_header_cycle = tx_cycles;
    }
  }

  void new_epoch() {
    uint8_t old = epoch;
    epoch = (epoch + 1) & 7;
    ++counters.epoch_changes;
    flush();
    enter_train(false);
    if (epoch_handler) epoch_handler(old, epoch);
  }
};

LinkEndpoint::LinkEndpoint(const LinkConfig& config) : state_(std::make_unique<State>(config)) {}
LinkEndpoint::~LinkEndpoint() = default;

void LinkEndpoint::rx_cycle(const uint8_t* nibbles_per_lane, uint64_t time_ps) {
  state_->rx_step(nibbles_per_lane, time_ps);
}

void LinkEndpoint::tx_cycle(uint8_t* nibbles_per_lane, uint64_t time_ps) {
  ++state_->counters.cycles;
  state_->tx_step(nibbles_per_lane, time_ps);
}

bool LinkEndpoint::clock_running() const { return !state_->dead; }

FrameId LinkEndpoint::send(const Frame& frame) {
  FrameId id = state_->next_id++;
  state_->queues[unsigned(frame_class(frame.type))].push_back(Queued{id, frame});
  return id;
}

size_t LinkEndpoint::queued(CreditClass cls) const { return state_->queues[unsigned(cls)].size(); }
size_t LinkEndpoint::unacknowledged() const { return state_->replay.size(); }

void LinkEndpoint::on_receive(std::function<void(const Frame&, const ReceiveInfo&)> handler) {
  state_->receive_handler = std::move(handler);
}
void LinkEndpoint::on_sent(std::function<void(FrameId, const Frame&, bool, uint64_t)> handler) {
  state_->sent_handler = std::move(handler);
}
void LinkEndpoint::on_acknowledged(std::function<void(FrameId)> handler) {
  state_->acknowledged_handler = std::move(handler);
}
void LinkEndpoint::on_epoch_change(std::function<void(uint8_t, uint8_t)> handler) {
  state_->epoch_handler = std::move(handler);
}

LinkState LinkEndpoint::state() const { return state_->state; }
uint8_t LinkEndpoint::epoch() const { return state_->epoch; }
bool LinkEndpoint::aligned() const { return state_->rx_aligned || state_->rx_words; }
bool LinkEndpoint::far_end_up() const { return state_->rx_words; }
unsigned LinkEndpoint::lane_offset(unsigned lane) const {
  int offset = state_->lanes.at(lane).offset;
  return offset < 0 ? 0 : unsigned(offset);
}
unsigned LinkEndpoint::lane_delay(unsigned lane) const { return state_->lanes.at(lane).delay; }
const LinkCounters& LinkEndpoint::counters() const { return state_->counters; }
const LinkConfig& LinkEndpoint::config() const { return state_->config; }

void LinkEndpoint::hold_credits(CreditClass cls, bool hold) {
  unsigned c = unsigned(cls);
  state_->hold[c] = hold;
  if (!hold && state_->held[c]) {
    state_->taken[c] = (state_->taken[c] + state_->held[c]) & 63;
    state_->held[c] = 0;
    state_->credit_dirty[c] = true;
  }
}

void LinkEndpoint::corrupt_next(unsigned frames, bool include_ack_frames) {
  state_->corrupt = frames;
  state_->corrupt_acks = include_ack_frames;
}

void LinkEndpoint::keep_next(std::function<bool(const Frame&, uint16_t)> match) {
  state_->keep_match = std::move(match);
  state_->kept = false;
  state_->kept_words.clear();
}

bool LinkEndpoint::frame_kept() const { return state_->kept; }
const Frame& LinkEndpoint::kept_frame() const { return state_->kept_frame; }
uint16_t LinkEndpoint::kept_sequence() const { return state_->kept_seq; }

void LinkEndpoint::put_back_kept() {
  if (state_->kept) state_->put_back_pending = true;
}

uint16_t LinkEndpoint::next_sequence() const { return state_->next_seq; }

void LinkEndpoint::set_dead(bool dead) { state_->dead = dead; }
void LinkEndpoint::force_retrain() { state_->enter_train(true); }
void LinkEndpoint::start_new_epoch() { state_->new_epoch(); }

void LinkEndpoint::assume_epoch(uint8_t epoch) {
  state_->epoch = epoch & 7;
  state_->has_epoch = true;
}

void LinkEndpoint::reset() {
  auto fresh = std::make_unique<State>(state_->config);
  fresh->counters = state_->counters;
  fresh->dead = state_->dead;
  fresh->next_id = state_->next_id;
  fresh->receive_handler = std::move(state_->receive_handler);
  fresh->sent_handler = std::move(state_->sent_handler);
  fresh->acknowledged_handler = std::move(state_->acknowledged_handler);
  fresh->epoch_handler = std::move(state_->epoch_handler);
  state_ = std::move(fresh);
}

}  // namespace hba
