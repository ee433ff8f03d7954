// Two endpoints back to back, one in the initiator role
#include <cstdio>
#include <deque>
#include <random>

#include "hba/link.hpp"
#include "runner.hpp"
#include "wire.hpp"

using namespace hba;
using test::Wire;

namespace {

struct Pair {
  LinkEndpoint initiator;
  LinkEndpoint bridge;
  Wire forward;
  Wire backward;
  uint64_t time_ps = 0;
  std::vector<Frame> at_bridge, at_initiator;

  static LinkConfig make(unsigned lanes, LinkRole role) {
    LinkConfig config;
    config.lanes = lanes;
    config.role = role;
    config.name = role == LinkRole::initiator ? "initiator" : "bridge";
    return config;
  }

  Pair(unsigned lanes, const std::vector<unsigned>& forward_delay, const std::vector<unsigned>& backward_delay)
      : initiator(make(lanes, LinkRole::initiator)), bridge(make(lanes, LinkRole::bridge)),
        forward(forward_delay), backward(backward_delay) {
    bridge.on_receive([this](const Frame& f, const ReceiveInfo&) { at_bridge.push_back(f); });
    initiator.on_receive([this](const Frame& f, const ReceiveInfo&) { at_initiator.push_back(f); });
  }

  void run(unsigned cycles) {
    uint8_t a[8], b[8], a_in[8], b_in[8];
    for (unsigned i = 0; i < cycles; ++i) {
      time_ps += 6667;
      initiator.tx_cycle(a, time_ps);
      bridge.tx_cycle(b, time_ps);
      forward.carry(a, b_in, initiator.clock_running());
      backward.carry(b, a_in, bridge.clock_running());
      bridge.rx_cycle(b_in, time_ps);
      initiator.rx_cycle(a_in, time_ps);
    }
  }

  bool up() const { return initiator.state() == LinkState::up && bridge.state() == LinkState::up &&
                           initiator.far_end_up() && bridge.far_end_up(); }
};

Frame data_frame(FrameType type, uint8_t epoch, uint32_t tag, std::mt19937& random) {
  Frame frame;
  frame.type = type;
  frame.epoch = epoch;
  frame.tag = tag & 0x3FFFF;
  frame.payload.resize(frame_words(type));
  for (uint32_t& word : frame.payload) {
    word = random();
    if (word == kIdleWord) word = 0;
  }
  return frame;
}

bool same(const Frame& a, const Frame& b) {
  return a.type == b.type && a.tag == b.tag && a.payload == b.payload && a.epoch == b.epoch;
}

// Sends frames both ways, corrupting some, and checks in-order exactly-once delivery.
void exchange(Pair& pair, unsigned count, unsigned corrupt_every, uint32_t seed) {
  std::mt19937 random(seed);
  std::vector<Frame> to_bridge, to_initiator;
  size_t base_bridge = pair.at_bridge.size(), base_initiator = pair.at_initiator.size();
  const FrameType down_types[] = {FrameType::desc, FrameType::dwdata, FrameType::abort};
  const FrameType up_types[] = {FrameType::drdata, FrameType::dcpl, FrameType::qrep};
  for (unsigned i = 0; i < count; ++i) {
    to_bridge.push_back(data_frame(down_types[i % 3], pair.initiator.epoch(), i, random));
    pair.initiator.send(to_bridge.back());
    to_initiator.push_back(data_frame(up_types[i % 3], pair.bridge.epoch(), i, random));
    pair.bridge.send(to_initiator.back());
  }
  for (unsigned step = 0; step < 400 && (pair.at_bridge.size() - base_bridge < count ||
                                          pair.at_initiator.size() - base_initiator < count); ++step) {
    if (corrupt_every && step < 100 && step % corrupt_every == 0) {
      pair.initiator.corrupt_next(1 + step % 3);
      pair.bridge.corrupt_next(1 + step % 2, step % 4 == 0);
    }
    pair.run(500);
  }
  EXPECT_EQ(pair.at_bridge.size() - base_bridge, size_t(count));
  EXPECT_EQ(pair.at_initiator.size() - base_initiator, size_t(count));
  // each class keeps its own order; classes may pass each other
  bool in_order = true;
  for (unsigned c = 0; c < kCreditClasses; ++c) {
    auto of_class = [&](const std::vector<Frame>& frames, size_t from) {
      std::vector<Frame> picked;
      for (size_t i = from; i < frames.size(); ++i)
        if (unsigned(frame_class(frames[i].type)) == c) picked.push_back(frames[i]);
      return picked;
    };
    std::vector<Frame> got_bridge = of_class(pair.at_bridge, base_bridge), want_bridge = of_class(to_bridge, 0);
    std::vector<Frame> got_initiator = of_class(pair.at_initiator, base_initiator);
    std::vector<Frame> want_initiator = of_class(to_initiator, 0);
    in_order = in_order && got_bridge.size() == want_bridge.size() && got_initiator.size() == want_initiator.size();
    for (size_t i = 0; in_order && i < got_bridge.size(); ++i) in_order = same(got_bridge[i], want_bridge[i]);
    for (size_t i = 0; in_order && i < got_initiator.size(); ++i) in_order = same(got_initiator[i], want_initiator[i]);
  }
  EXPECT(in_order);
}

}  // namespace

TEST(link_crc_check_value) {
  // "123456789" is the standard CRC-32 check string; its CRC is 0xCBF43926
  std::array<uint8_t, 9> text{'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  uint32_t reference = 0xFFFFFFFFu;
  for (uint8_t byte : text) {
    reference ^= byte;
    for (int k = 0; k < 8; ++k) reference = (reference & 1) ? 0xEDB88320u ^ (reference >> 1) : reference >> 1;
  }
  EXPECT_EQ(reference ^ 0xFFFFFFFFu, 0xCBF43926u);

  // "12345678" as two link words, lowest byte first, against zlib's crc32
  uint32_t words[] = {0x34333231, 0x38373635};
  EXPECT_EQ(link_crc(words, 2), 0x9AE0DAAFu);
}

TEST(link_one_nak_per_loss) {
  Pair pair(8, {0, 0, 0, 0, 0, 0, 0, 0}, {0, 0, 0, 0, 0, 0, 0, 0});
  pair.run(3000);
  std::mt19937 random(12);
  pair.initiator.corrupt_next(1);
  for (unsigned i = 0; i < 6; ++i) pair.initiator.send(data_frame(FrameType::dwdata, 0, i, random));
  pair.run(5000);
  EXPECT_EQ(pair.at_bridge.size(), size_t(6));
  EXPECT_EQ(pair.bridge.counters().bad_frames, 1u);
  EXPECT_EQ(pair.bridge.counters().naks_sent, 1u);
  EXPECT(pair.bridge.counters().out_of_order >= 1);
  EXPECT_EQ(pair.initiator.counters().replays, 1u);
  EXPECT_EQ(pair.initiator.counters().retrains, 0u);
}

TEST(link_header_fields) {
  FrameHeader h;
  h.type = FrameType::desc;
  h.epoch = 5;
  h.credit_valid = true;
  h.seq = 0x2A5;
  h.ack = 0x15A;
  h.nak = false;
  h.credit_class = 2;
  h.credit_limit = 0x2B;
  h.length = 8;
  h.tag = 0x2ABCD;
  auto words = encode_header(h);
  EXPECT_EQ(words[0], uint32_t(0x9 | 5 << 4 | 1 << 7 | 0x2A5 << 8 | 0x15A << 18 | 2u << 30));
  EXPECT_EQ(words[1], uint32_t(0x2B | 8 << 6 | 0x2ABCDu << 14));
  FrameHeader back = decode_header(words[0], words[1]);
  EXPECT_EQ(back.seq, h.seq);
  EXPECT_EQ(back.ack, h.ack);
  EXPECT_EQ(back.tag, h.tag);
  EXPECT_EQ(back.credit_limit, h.credit_limit);
}

TEST(link_trains_with_offsets_and_skew) {
  Pair pair(8, {0, 1, 2, 3, 4, 5, 7, 13}, {3, 2, 1, 0, 12, 9, 6, 5});
  pair.run(3000);
  EXPECT(pair.up());
  EXPECT_EQ(pair.bridge.lane_offset(1), 1u);
  EXPECT_EQ(pair.bridge.lane_delay(0), 3u);
  exchange(pair, 40, 0, 1);
}

TEST(link_host_width_trains) {
  Pair pair(4, {0, 5, 10, 3}, {6, 1, 0, 2});
  pair.run(3000);
  EXPECT(pair.up());
  exchange(pair, 30, 0, 2);
}

TEST(link_replays_corrupted_frames) {
  Pair pair(8, {1, 2, 3, 0, 1, 2, 3, 0}, {0, 0, 0, 0, 0, 0, 0, 0});
  pair.run(3000);
  EXPECT(pair.up());
  exchange(pair, 120, 3, 3);
  EXPECT(pair.initiator.counters().frames_replayed > 0);
  EXPECT(pair.bridge.counters().bad_frames > 0);
  EXPECT(pair.bridge.counters().naks_sent > 0);
  EXPECT_EQ(pair.initiator.counters().epoch_changes, 0u);
}

TEST(link_host_width_replays) {
  Pair pair(4, {2, 0, 1, 3}, {1, 1, 1, 1});
  pair.run(3000);
  exchange(pair, 60, 2, 4);
  EXPECT(pair.bridge.counters().frames_replayed > 0);
  EXPECT_EQ(pair.initiator.counters().epoch_changes, 0u);
}

TEST(link_retrain_keeps_sequence) {
  Pair pair(8, {0, 1, 2, 3, 0, 1, 2, 3}, {2, 2, 2, 2, 2, 2, 2, 2});
  pair.run(3000);
  exchange(pair, 20, 0, 5);
  uint64_t retrains = pair.bridge.counters().retrains;
  pair.bridge.force_retrain();
  exchange(pair, 20, 0, 6);
  EXPECT(pair.bridge.counters().retrains > retrains);
  EXPECT(pair.initiator.counters().retrains > 0);
  EXPECT_EQ(pair.bridge.epoch(), pair.initiator.epoch());
  EXPECT_EQ(pair.initiator.counters().epoch_changes, 0u);
}

TEST(link_bridge_adopts_new_epoch) {
  Pair pair(8, {0, 0, 1, 1, 2, 2, 3, 3}, {0, 1, 0, 1, 0, 1, 0, 1});
  pair.run(3000);
  exchange(pair, 10, 0, 7);
  std::vector<std::pair<int, int>> changes;
  pair.bridge.on_epoch_change([&](uint8_t old_epoch, uint8_t new_epoch) { changes.push_back({old_epoch, new_epoch}); });
  pair.initiator.start_new_epoch();
  pair.run(4000);
  EXPECT(pair.up());
  EXPECT_EQ(pair.initiator.epoch(), 1u);
  EXPECT_EQ(pair.bridge.epoch(), 1u);
  EXPECT_EQ(changes.size(), size_t(1));
  exchange(pair, 10, 0, 8);
}

TEST(link_old_epoch_frames_are_dropped) {
  Pair pair(8, {0, 0, 0, 0, 0, 0, 0, 0}, {0, 0, 0, 0, 0, 0, 0, 0});
  pair.run(3000);
  std::mt19937 random(9);
  pair.bridge.send(data_frame(FrameType::dcpl, pair.bridge.epoch() ^ 1, 1, random));
  pair.run(2000);
  EXPECT_EQ(pair.at_initiator.size(), size_t(0));
  EXPECT_EQ(pair.bridge.counters().stale_sends, 1u);
}

TEST(link_dead_far_end_causes_new_epoch) {
  Pair pair(8, {0, 1, 2, 3, 3, 2, 1, 0}, {0, 0, 0, 0, 0, 0, 0, 0});
  pair.run(3000);
  pair.bridge.set_dead(true);
  pair.initiator.force_retrain();
  pair.run(20000);
  EXPECT(pair.initiator.counters().training_failures > 0);
  pair.bridge.set_dead(false);
  pair.run(20000);
  EXPECT(pair.up());
  EXPECT_EQ(pair.bridge.epoch(), pair.initiator.epoch());
  exchange(pair, 10, 0, 10);
}

TEST(link_credits_stall_and_resume) {
  Pair pair(8, {0, 0, 0, 0, 0, 0, 0, 0}, {0, 0, 0, 0, 0, 0, 0, 0});
  pair.run(3000);
  pair.bridge.hold_credits(CreditClass::data, true);
  std::mt19937 random(11);
  for (unsigned i = 0; i < 50; ++i) pair.initiator.send(data_frame(FrameType::dwdata, 0, i, random));
  pair.run(20000);
  EXPECT_EQ(pair.at_bridge.size(), size_t(24));
  pair.bridge.hold_credits(CreditClass::data, false);
  pair.run(20000);
  EXPECT_EQ(pair.at_bridge.size(), size_t(50));
}

TEST(link_idle_word_in_payload_is_data) {
  Pair pair(8, {0, 1, 2, 3, 0, 1, 2, 3}, {0, 0, 0, 0, 0, 0, 0, 0});
  pair.run(3000);
  std::mt19937 random(13);
  Frame frame = data_frame(FrameType::dwdata, 0, 1, random);
  frame.payload[0] = kIdleWord;
  frame.payload[64] = kIdleWord;
  frame.payload[127] = kIdleWord;
  pair.initiator.send(frame);
  pair.run(2000);
  EXPECT_EQ(pair.at_bridge.size(), size_t(1));
  if (!pair.at_bridge.empty()) EXPECT(same(pair.at_bridge[0], frame));
  EXPECT_EQ(pair.bridge.counters().bad_frames, 0u);
  EXPECT_EQ(pair.initiator.counters().replays, 0u);
}

TEST(link_idle_word_option_fails_the_frame) {
  Pair pair(8, {0, 0, 0, 0, 0, 0, 0, 0}, {0, 0, 0, 0, 0, 0, 0, 0});
  LinkConfig strict = pair.bridge.config();
  EXPECT(!strict.idle_inside_frame_is_bad);
  strict.idle_inside_frame_is_bad = true;
  LinkEndpoint bridge(strict);
  std::vector<Frame> got;
  bridge.on_receive([&](const Frame& f, const ReceiveInfo&) { got.push_back(f); });
  Wire forward({0, 0, 0, 0, 0, 0, 0, 0}), backward({0, 0, 0, 0, 0, 0, 0, 0});
  uint8_t a[8], b[8], a_in[8], b_in[8];
  auto run = [&](unsigned cycles) {
    for (unsigned i = 0; i < cycles; ++i) {
      pair.initiator.tx_cycle(a, 0);
      bridge.tx_cycle(b, 0);
      forward.carry(a, b_in, true);
      backward.carry(b, a_in, true);
      bridge.rx_cycle(b_in, 0);
      pair.initiator.rx_cycle(a_in, 0);
    }
  };
  run(3000);
  std::mt19937 random(14);
  Frame frame = data_frame(FrameType::dwdata, 0, 2, random);
  frame.payload[10] = kIdleWord;
  pair.initiator.send(frame);
  run(1000);
  EXPECT(bridge.counters().bad_frames >= 1);
  EXPECT_EQ(got.size(), size_t(0));
}

// A frame kept from the wire and put back: a duplicate in its own epoch, dropped whole
// with its acknowledge in the next one
TEST(link_kept_frame_put_back) {
  Pair pair(8, {0, 1, 2, 3, 3, 2, 1, 0}, {1, 0, 3, 2, 1, 0, 3, 2});
  pair.run(3000);
  std::mt19937 random(15);
  pair.bridge.keep_next([](const Frame& f, uint16_t seq) { return f.type == FrameType::dcpl && seq == 0; });
  pair.bridge.send(data_frame(FrameType::dcpl, pair.bridge.epoch(), 3, random));
  pair.bridge.send(data_frame(FrameType::dcpl, pair.bridge.epoch(), 4, random));
  pair.run(1000);
  EXPECT(pair.bridge.frame_kept());
  EXPECT_EQ(pair.bridge.kept_sequence(), 0u);
  EXPECT_EQ(pair.bridge.kept_frame().tag, 3u);
  EXPECT_EQ(pair.at_initiator.size(), size_t(2));

  pair.bridge.put_back_kept();
  pair.run(500);
  EXPECT_EQ(pair.bridge.counters().frames_put_back, 1u);
  EXPECT_EQ(pair.initiator.counters().duplicates, 1u);
  EXPECT_EQ(pair.at_initiator.size(), size_t(2));

  // the new epoch expects sequence 0 again, which the kept frame carries
  // put back once the bridge trains in the new epoch, so it goes first when the link is up
  pair.initiator.start_new_epoch();
  for (unsigned i = 0; i < 20 && pair.bridge.epoch() != pair.initiator.epoch(); ++i) pair.run(100);
  EXPECT_EQ(pair.bridge.next_sequence(), 0u);
  pair.bridge.put_back_kept();
  pair.run(4000);
  EXPECT(pair.up());
  EXPECT_EQ(pair.bridge.counters().frames_put_back, 2u);
  EXPECT_EQ(pair.initiator.counters().other_epoch, 1u);
  EXPECT_EQ(pair.at_initiator.size(), size_t(2));
  pair.bridge.send(data_frame(FrameType::dcpl, pair.bridge.epoch(), 5, random));
  pair.run(1000);
  EXPECT_EQ(pair.at_initiator.size(), size_t(3));
  if (pair.at_initiator.size() == 3) EXPECT_EQ(pair.at_initiator[2].tag, 5u);
}
