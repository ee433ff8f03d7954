// The stateful model against hand-written event sequences, good and bad
#include <map>

#include "hba/model.hpp"
#include "runner.hpp"

using namespace hba;

namespace {

// Plays the core and both bridges toward the model. Set 1 is RAID 6 on members 0 to 5
// (base 100), so stripe 0 has Q on 0, D0..D3 on 1..4 and P on 5, and stripe 1 has D0..D3
// on 0..3, P on 4 and Q on 5.
struct Rig {
  Model model;
  uint64_t serial = 0;
  uint64_t time = 0;
  std::map<std::pair<unsigned, uint64_t>, Block> media;

  Rig() {
    VirtualDrive drive;
    drive.enable = true;
    drive.level = Level::raid6;
    drive.members = 6;
    for (unsigned k = 0; k < 8; ++k) drive.map[k] = uint8_t(k);
    drive.base = 100;
    drive.stripes = 1000;
    model.set_drive(1, drive);
    VirtualDrive small = drive;
    small.level = Level::raid5;
    small.members = 3;
    small.map = {5, 6, 7, 0, 0, 0, 0, 0};
    small.base = 0;
    model.set_drive(2, small);
  }

  Block stored(unsigned member, uint64_t lba) {
    auto found = media.find({member, lba});
    return found == media.end() ? default_block(member, lba) : found->second;
  }

  void command(uint8_t opcode, uint16_t cid, uint64_t slba, unsigned blocks, std::vector<Block> data = {},
               uint32_t nsid = 1) {
    HostCommand c;
    c.opcode = opcode;
    c.cid = cid;
    c.nsid = nsid;
    c.slba = slba;
    c.nlb = uint16_t(blocks - 1);
    model.command_queued(c, data);
    model.command_frame_sent(cid, time += 1000, false);
  }

  uint64_t desc(uint8_t opcode, unsigned member, uint64_t stripe, unsigned parent, bool first = false,
                unsigned op = 1, uint64_t base = 100) {
    Descriptor d;
    d.opcode = opcode;
    d.member = uint8_t(member);
    d.first = first;
    d.child = uint8_t(serial + 1);
    d.lba = base + stripe;
    d.parent = uint8_t(parent);
    d.stripe_op = uint8_t(op);
    d.stripe = uint32_t(stripe);
    model.descriptor(++serial, d, time += 1000);
    descriptors[serial] = d;
    return serial;
  }
  std::map<uint64_t, Descriptor> descriptors;

  Block read(uint64_t child, bool complete = true) {
    Block data = stored(descriptors[child].member, descriptors[child].lba);
    model.read_executed(child, 0, data);
    if (complete) done(child);
    return data;
  }

  void land(uint64_t child, const Block& data, bool complete = true) {
    media[{descriptors[child].member, descriptors[child].lba}] = data;
    model.write_landed(child, data, time += 1000);
    if (complete) done(child);
  }

  void done(uint64_t child, Status status = Status::success, bool aborted = false, bool acknowledged = true) {
    model.child_completed(child, uint16_t(status), aborted);
    if (acknowledged) model.completion_acknowledged(child);
  }

  void complete(uint16_t cid, unsigned parent, Status status, std::vector<Block> data = {}) {
    Completion c;
    c.cid = cid;
    c.parent = parent;
    c.status = uint16_t(status);
    c.read_data = data;
    c.block_seen.assign(data.size(), true);
    model.command_completed(c);
  }

  bool clean() const { return model.errors().empty(); }
};

Block pattern(uint8_t seed) {
  Block block;
  for (unsigned i = 0; i < kBlockBytes; ++i) block[i] = uint8_t(seed * 31 + i * 7 + (i >> 8));
  return block;
}

Block xor_of(std::initializer_list<Block> blocks) {
  Block out{};
  for (const Block& b : blocks)
    for (unsigned i = 0; i < kBlockBytes; ++i) out[i] ^= b[i];
  return out;
}

Block times(uint8_t factor, const Block& block) {
  Block out;
  for (unsigned i = 0; i < kBlockBytes; ++i) out[i] = gf_mul(factor, block[i]);
  return out;
}

// A 4 KiB write to host block 2 (stripe 0, D2 on member 3), all of it by hand.
void small_write(Rig& rig, uint16_t cid, unsigned parent, const Block& fresh, Block* wrong_p = nullptr) {
  rig.command(kOpWrite, cid, 2, 1, {fresh});
  rig.model.write_requested(cid, parent, 0, rig.time);
  uint64_t rd = rig.desc(kOpRead, 3, 0, parent, true);
  uint64_t rp = rig.desc(kOpRead, 5, 0, parent);
  uint64_t rq = rig.desc(kOpRead, 0, 0, parent);
  Block old_d = rig.read(rd), old_p = rig.read(rp), old_q = rig.read(rq);
  uint64_t wd = rig.desc(kOpWrite, 3, 0, parent);
  uint64_t wp = rig.desc(kOpWrite, 5, 0, parent);
  uint64_t wq = rig.desc(kOpWrite, 0, 0, parent);
  Block delta = xor_of({old_d, fresh});
  rig.land(wd, fresh);
  rig.land(wp, wrong_p ? *wrong_p : xor_of({old_p, delta}));
  rig.land(wq, xor_of({old_q, times(4, delta)}));
  rig.complete(cid, parent, Status::success);
}

}  // namespace

// Fresh media holds a pattern whose parity does not match, so the stripe is made whole first.
void initialize(Rig& rig, uint64_t stripe) {
  StripeImage image = rig.model.expected_parity(1, stripe);
  for (const ChunkPlace& chunk : stripe_chunks(rig.model.drive(1), stripe)) {
    if (chunk.role == ChunkRole::data) continue;
    const Block& data = chunk.role == ChunkRole::p ? image.p : image.q;
    rig.model.preload(chunk.member, chunk.lba, data);
    rig.media[{chunk.member, chunk.lba}] = data;
  }
}

TEST(model_small_write_passes) {
  Rig rig;
  EXPECT(!rig.model.stripe_consistent(1, 0));
  initialize(rig, 0);
  EXPECT(rig.model.stripe_consistent(1, 0));
  small_write(rig, 7, 5, pattern(1));
  small_write(rig, 8, 5, pattern(2));
  rig.model.finish();
  EXPECT(rig.clean());
  EXPECT(rig.model.stripe_consistent(1, 0));
  EXPECT(rig.model.checks() > 20);
  EXPECT_EQ(rig.model.latencies().size(), size_t(2));
  for (const std::string& e : rig.model.errors()) std::printf("    %s\n", e.c_str());
}

TEST(model_catches_wrong_parity) {
  Rig rig;
  initialize(rig, 0);
  Block bad = pattern(9);
  small_write(rig, 7, 5, pattern(1), &bad);
  EXPECT(!rig.clean());
}

TEST(model_catches_wrong_member) {
  Rig rig;
  rig.command(kOpRead, 3, 0, 1);
  rig.desc(kOpRead, 2, 0, 4, true);  // block 0 is D0 on member 1
  rig.model.finish();
  EXPECT(!rig.clean());
}

TEST(model_catches_write_before_read) {
  Rig rig;
  Block fresh = pattern(3);
  rig.command(kOpWrite, 7, 2, 1, {fresh});
  rig.model.write_requested(7, 5, 0, rig.time);
  uint64_t rd = rig.desc(kOpRead, 3, 0, 5, true);
  uint64_t rp = rig.desc(kOpRead, 5, 0, 5);
  uint64_t wd = rig.desc(kOpWrite, 3, 0, 5);  // before the read of member 3 ran
  EXPECT(!rig.clean());
  (void)rd, (void)rp, (void)wd;
}

TEST(model_catches_wrong_status) {
  Rig rig;
  rig.command(kOpRead, 3, 4, 1);  // stripe 1 D0 on member 0
  uint64_t child = rig.desc(kOpRead, 0, 1, 9, true);
  Block data = rig.read(child);
  rig.complete(3, 9, Status::write_fault, {data});
  EXPECT(!rig.clean());
}

TEST(model_read_data_checked) {
  Rig good, bad;
  for (Rig* rig : {&good, &bad}) {
    rig->command(kOpRead, 3, 4, 2);  // stripe 1 D0, D1 on members 0, 1
    uint64_t a = rig->desc(kOpRead, 1, 1, 9);
    uint64_t b = rig->desc(kOpRead, 0, 1, 9, true);
    Block second = rig->read(a), first = rig->read(b);
    if (rig == &bad) second[100] ^= 1;
    rig->complete(3, 9, Status::success, {first, second});
    rig->model.finish();
  }
  EXPECT(good.clean());
  EXPECT(!bad.clean());
}

TEST(model_catches_two_writers) {
  Rig rig;
  rig.command(kOpWrite, 1, 2, 1, {pattern(1)});
  rig.command(kOpWrite, 2, 3, 1, {pattern(2)});
  rig.model.write_requested(1, 5, 0, rig.time);
  rig.model.write_requested(2, 6, 0, rig.time);
  uint64_t first = rig.desc(kOpRead, 3, 0, 5, true);
  rig.desc(kOpRead, 4, 0, 6, true);  // stripe 0 again while the first write holds it
  EXPECT(!rig.clean());
  (void)first;
}

TEST(model_first_flag_once) {
  Rig rig;
  rig.command(kOpRead, 3, 4, 2);
  uint64_t a = rig.desc(kOpRead, 0, 1, 9, true);
  uint64_t b = rig.desc(kOpRead, 1, 1, 9, true);
  Block x = rig.read(a), y = rig.read(b);
  rig.complete(3, 9, Status::success, {x, y});
  EXPECT(!rig.clean());
}

TEST(model_parent_binding_waits_for_completion) {
  // two identical reads: children are tied to a command only at its CPL
  Rig rig;
  rig.command(kOpRead, 10, 4, 1);
  rig.command(kOpRead, 11, 4, 1);
  uint64_t a = rig.desc(kOpRead, 0, 1, 3, true);
  uint64_t b = rig.desc(kOpRead, 0, 1, 4, true);
  Block x = rig.read(a), y = rig.read(b);
  rig.complete(11, 4, Status::success, {y});
  rig.complete(10, 3, Status::success, {x});
  rig.model.finish();
  EXPECT(rig.clean());
  for (const std::string& e : rig.model.errors()) std::printf("    %s\n", e.c_str());
}

TEST(model_front_end_rejects) {
  Rig rig;
  rig.command(kOpRead, 1, 0, 1, {}, 4);
  rig.complete(1, 0, Status::invalid_namespace);
  rig.command(kOpRead, 2, 3000, 1, {}, 2);  // RAID 5 set 2 holds 2,000 blocks
  rig.complete(2, 0, Status::lba_range);
  EXPECT(rig.clean());
  rig.command(kOpRead, 3, 3000, 1, {}, 2);
  rig.complete(3, 0, Status::success);
  EXPECT(!rig.clean());
}

// A full-stripe write fails inside the core (double-bit error). Every write child is
// withdrawn and the parent completes with a read error, which is worse than aborted.
TEST(model_abort_outcome) {
  for (Status reported : {Status::read_error, Status::aborted}) {
    Rig rig;
    std::vector<Block> data{pattern(1), pattern(2), pattern(3), pattern(4)};
    rig.command(kOpWrite, 20, 4, 4, data);  // stripe 1, full
    rig.model.expect_op_failure(20, 1, Status::read_error);
    rig.model.write_requested(20, 2, 0, rig.time);
    std::vector<uint64_t> writes;
    for (unsigned member = 0; member < 6; ++member) writes.push_back(rig.desc(kOpWrite, member, 1, 2, member == 4));
    for (uint64_t child : writes) rig.done(child, Status::aborted, true);
    rig.complete(20, 2, reported);
    rig.model.finish();
    if (reported == Status::read_error) EXPECT(rig.clean());
    else EXPECT(!rig.clean());
  }
}

// In a read-modify-write D' may land before a failure withdraws P' and Q'. A write may
// have landed and not all succeeded, so the stripe stays in doubt and the end check
// leaves its stale parity alone.
TEST(model_abort_after_data_landed_leaves_stripe_in_doubt) {
  Rig rig;
  initialize(rig, 0);
  Block fresh = pattern(5);
  rig.command(kOpWrite, 21, 2, 1, {fresh});
  rig.model.expect_op_failure(21, 0, Status::read_error);
  rig.model.write_requested(21, 2, 0, rig.time);
  uint64_t rd = rig.desc(kOpRead, 3, 0, 2, true);
  uint64_t rp = rig.desc(kOpRead, 5, 0, 2);
  uint64_t rq = rig.desc(kOpRead, 0, 0, 2);
  rig.read(rd), rig.read(rp), rig.read(rq);
  uint64_t wd = rig.desc(kOpWrite, 3, 0, 2);
  uint64_t wp = rig.desc(kOpWrite, 5, 0, 2);
  uint64_t wq = rig.desc(kOpWrite, 0, 0, 2);
  rig.land(wd, fresh);
  rig.done(wp, Status::aborted, true);
  rig.done(wq, Status::aborted, true);
  rig.complete(21, 2, Status::read_error);
  rig.model.finish();
  EXPECT(rig.clean());
  EXPECT(rig.model.in_doubt(1, 0));
  EXPECT(!rig.model.stripe_consistent(1, 0));
}

// The drive link is lost with one read child done and one open: not ready.
TEST(model_link_loss_outcome) {
  for (Status reported : {Status::not_ready, Status::success}) {
    Rig rig;
    rig.command(kOpRead, 30, 4, 2);
    uint64_t a = rig.desc(kOpRead, 0, 1, 7, true);
    uint64_t b = rig.desc(kOpRead, 1, 1, 7);
    Block x = rig.read(a);
    rig.model.epoch_changed(0, 1, rig.time);
    rig.model.child_dropped(b);
    rig.complete(30, 7, reported, {x, Block{}});
    rig.model.finish();
    if (reported == Status::not_ready) EXPECT(rig.clean());
    else EXPECT(!rig.clean());
  }
}

// A completion sent but not yet acknowledged at the loss may or may not have reached the core.
TEST(model_link_loss_unacknowledged_completion) {
  for (Status reported : {Status::not_ready, Status::success, Status::read_error}) {
    Rig rig;
    rig.command(kOpRead, 31, 4, 1);
    uint64_t a = rig.desc(kOpRead, 0, 1, 7, true);
    Block x = rig.model.block(0, 101);
    rig.model.read_executed(a, 0, x);
    rig.done(a, Status::success, false, false);
    rig.model.epoch_changed(0, 1, rig.time);
    rig.complete(31, 7, reported, {x});
    if (reported == Status::read_error) EXPECT(!rig.clean());
    else EXPECT(rig.clean());
  }
}

// Writes in flight at the loss land anyway; the stripe is in doubt, so the next 4 KiB write
// must read D0, D1, D3 and rewrite the whole stripe with fresh P and Q.
TEST(model_in_doubt_reconstruct_write) {
  for (bool as_rmw : {false, true}) {
    Rig rig;
    Block first = pattern(11), second = pattern(12);
    rig.command(kOpWrite, 40, 2, 1, {first});
    rig.model.write_requested(40, 1, 0, rig.time);
    uint64_t rd = rig.desc(kOpRead, 3, 0, 1, true);
    uint64_t rp = rig.desc(kOpRead, 5, 0, 1);
    uint64_t rq = rig.desc(kOpRead, 0, 0, 1);
    Block old_d = rig.read(rd), old_q = rig.read(rq);
    rig.read(rp);
    uint64_t wd = rig.desc(kOpWrite, 3, 0, 1);
    uint64_t wp = rig.desc(kOpWrite, 5, 0, 1);
    uint64_t wq = rig.desc(kOpWrite, 0, 0, 1);
    rig.model.epoch_changed(0, 1, rig.time);
    Block delta = xor_of({old_d, first});
    rig.land(wd, first, false);
    rig.model.child_completed(wd, 0, false);
    rig.model.child_dropped(wp);  // P' never lands, so P no longer matches
    rig.land(wq, xor_of({old_q, times(4, delta)}), false);
    rig.model.child_completed(wq, 0, false);
    rig.model.quiesce_reported(0, rig.time);
    rig.complete(40, 1, Status::not_ready);
    EXPECT(rig.model.in_doubt(1, 0));
    EXPECT(!rig.model.stripe_consistent(1, 0));

    rig.command(kOpWrite, 41, 1, 1, {second});  // D1 on member 2
    rig.model.write_requested(41, 3, 0, rig.time);
    if (as_rmw) {
      uint64_t r = rig.desc(kOpRead, 2, 0, 3, true);
      rig.read(r);
      EXPECT(!rig.clean());
      continue;
    }
    // the writes of D1, P and Q may leave ahead of the reads
    uint64_t new_d = rig.desc(kOpWrite, 2, 0, 3, false);
    uint64_t new_p = rig.desc(kOpWrite, 5, 0, 3);
    std::vector<uint64_t> reads{rig.desc(kOpRead, 1, 0, 3, true), rig.desc(kOpRead, 3, 0, 3),
                                rig.desc(kOpRead, 4, 0, 3)};
    uint64_t new_q = rig.desc(kOpWrite, 0, 0, 3);
    std::vector<Block> data;
    for (uint64_t r : reads) data.push_back(rig.read(r));
    Block d0 = data[0], d2 = data[1], d3 = data[2];
    Block p = xor_of({d0, second, d2, d3});
    Block q = xor_of({d0, times(2, second), times(4, d2), times(8, d3)});
    rig.land(new_d, second);
    rig.land(new_p, p);
    rig.land(new_q, q);
    rig.complete(41, 3, Status::success);
    rig.model.finish();
    EXPECT(!rig.model.in_doubt(1, 0));
    EXPECT(rig.model.stripe_consistent(1, 0));
    EXPECT(rig.clean());
    for (const std::string& e : rig.model.errors()) std::printf("    %s\n", e.c_str());
  }
}

TEST(model_link_window_commands) {
  Rig rig;
  rig.model.epoch_changed(0, 1, rig.time);
  rig.command(kOpRead, 50, 0, 1);
  rig.complete(50, 1, Status::not_ready);
  EXPECT(rig.clean());
}

TEST(model_host_reset_loses_completions) {
  Rig rig;
  rig.command(kOpRead, 60, 4, 1);
  uint64_t a = rig.desc(kOpRead, 0, 1, 2, true);
  rig.model.host_reset(1, rig.time);
  rig.read(a);
  rig.model.finish();
  EXPECT(rig.clean());
  EXPECT_EQ(rig.model.commands_open(), 0u);
}

TEST(model_finish_reports_open_command) {
  Rig rig;
  rig.command(kOpRead, 61, 4, 1);
  rig.model.finish();
  EXPECT(!rig.clean());
}

// Reads and writes of a 4 KiB write to host block 2 (D2 on member 3, P on 5, Q on 0).
struct SmallWrite {
  uint64_t read_d = 0, read_p = 0, read_q = 0, write_d = 0, write_p = 0, write_q = 0;
  Block old_d{}, old_p{}, old_q{};
};

SmallWrite start_small_write(Rig& rig, uint16_t cid, unsigned parent, const Block& fresh) {
  SmallWrite w;
  rig.command(kOpWrite, cid, 2, 1, {fresh});
  rig.model.write_requested(cid, parent, 0, rig.time);
  w.read_d = rig.desc(kOpRead, 3, 0, parent, true);
  w.read_p = rig.desc(kOpRead, 5, 0, parent);
  w.read_q = rig.desc(kOpRead, 0, 0, parent);
  return w;
}

// P' and Q' may be queued once their own old blocks have landed, before the old data chunk.
TEST(model_parity_write_waits_only_for_its_own_read) {
  Rig rig;
  initialize(rig, 0);
  Block fresh = pattern(21);
  SmallWrite w = start_small_write(rig, 70, 4, fresh);
  Block old_p = rig.read(w.read_p), old_q = rig.read(w.read_q);
  w.write_p = rig.desc(kOpWrite, 5, 0, 4);
  w.write_q = rig.desc(kOpWrite, 0, 0, 4);
  EXPECT(rig.clean());
  Block old_d = rig.read(w.read_d);
  w.write_d = rig.desc(kOpWrite, 3, 0, 4);
  Block delta = xor_of({old_d, fresh});
  rig.land(w.write_d, fresh);
  rig.land(w.write_p, xor_of({old_p, delta}));
  rig.land(w.write_q, xor_of({old_q, times(4, delta)}));
  rig.complete(70, 4, Status::success);
  rig.model.finish();
  EXPECT(rig.clean());
  for (const std::string& e : rig.model.errors()) std::printf("    %s\n", e.c_str());
}

// The P' write may not overtake the read of P itself.
TEST(model_catches_parity_write_before_its_read) {
  Rig rig;
  SmallWrite w = start_small_write(rig, 71, 4, pattern(22));
  rig.read(w.read_d);
  rig.read(w.read_q);
  rig.desc(kOpWrite, 5, 0, 4);
  EXPECT(!rig.clean());
}

// A read-modify-write on a stripe whose last write failed after part of it landed.
// Returns true when the model accepted the reads of a read-modify-write.
bool next_write_is_rmw_accepted(Rig& rig, uint16_t cid, unsigned parent) {
  rig.command(kOpWrite, cid, 1, 1, {pattern(40)});  // D1 on member 2
  rig.model.write_requested(cid, parent, 0, rig.time);
  size_t before = rig.model.errors().size();
  rig.desc(kOpRead, 2, 0, parent, true);
  return rig.model.errors().size() == before;
}

bool next_write_is_reconstruct_accepted(Rig& rig, uint16_t cid, unsigned parent) {
  rig.command(kOpWrite, cid, 1, 1, {pattern(40)});
  rig.model.write_requested(cid, parent, 0, rig.time);
  size_t before = rig.model.errors().size();
  rig.desc(kOpRead, 1, 0, parent, true);  // D0, which only a reconstruct-write reads
  return rig.model.errors().size() == before;
}

// A member fails Q' after D' and P' landed: in doubt, so the next write reconstructs.
TEST(model_member_error_on_write_leaves_doubt) {
  for (bool reconstruct : {true, false}) {
    Rig rig;
    initialize(rig, 0);
    Block fresh = pattern(23);
    SmallWrite w = start_small_write(rig, 72, 4, fresh);
    Block old_d = rig.read(w.read_d), old_p = rig.read(w.read_p), old_q = rig.read(w.read_q);
    w.write_d = rig.desc(kOpWrite, 3, 0, 4);
    w.write_p = rig.desc(kOpWrite, 5, 0, 4);
    w.write_q = rig.desc(kOpWrite, 0, 0, 4);
    rig.land(w.write_d, fresh);
    rig.land(w.write_p, xor_of({old_p, old_d, fresh}));
    rig.done(w.write_q, Status::write_fault);
    rig.complete(72, 4, Status::write_fault);
    (void)old_q;
    EXPECT(rig.model.in_doubt(1, 0));
    if (reconstruct) EXPECT(next_write_is_reconstruct_accepted(rig, 73, 5));
    else EXPECT(!next_write_is_rmw_accepted(rig, 73, 5));
  }
}

// A failed read of P stops the operation before P' and Q' are queued, but D' has landed.
TEST(model_unqueued_write_did_not_succeed) {
  Rig rig;
  initialize(rig, 0);
  Block fresh = pattern(24);
  SmallWrite w = start_small_write(rig, 74, 4, fresh);
  rig.read(w.read_d);
  rig.read(w.read_q);
  rig.model.read_executed(w.read_p, uint16_t(Status::read_error), Block{});
  rig.done(w.read_p, Status::read_error);
  w.write_d = rig.desc(kOpWrite, 3, 0, 4);
  rig.land(w.write_d, fresh);
  rig.complete(74, 4, Status::read_error);
  EXPECT(rig.clean());
  EXPECT(rig.model.in_doubt(1, 0));
  EXPECT(next_write_is_reconstruct_accepted(rig, 75, 5));
}

// Every write withdrawn and nothing landed: the stripe keeps the state it had.
TEST(model_withdrawn_writes_leave_stripe_as_before) {
  Rig rig;
  initialize(rig, 0);
  SmallWrite w = start_small_write(rig, 76, 4, pattern(25));
  rig.read(w.read_d), rig.read(w.read_p), rig.read(w.read_q);
  rig.model.expect_op_failure(76, 0, Status::read_error);
  for (unsigned member : {3u, 5u, 0u}) rig.done(rig.desc(kOpWrite, member, 0, 4), Status::aborted, true);
  rig.complete(76, 4, Status::read_error);
  EXPECT(!rig.model.in_doubt(1, 0));
  EXPECT(next_write_is_rmw_accepted(rig, 77, 5));
}

// D' has landed and completed when a reset of cmd_clk moves both epochs. The operation is
// lost with its pending mark, which the reset settles.
TEST(model_reset_settles_pending_mark) {
  Rig rig;
  initialize(rig, 0);
  Block fresh = pattern(26);
  SmallWrite w = start_small_write(rig, 78, 4, fresh);
  rig.read(w.read_d), rig.read(w.read_p), rig.read(w.read_q);
  w.write_d = rig.desc(kOpWrite, 3, 0, 4);
  rig.land(w.write_d, fresh);
  rig.model.host_reset(1, rig.time);
  rig.model.epoch_changed(0, 1, rig.time);
  rig.model.quiesce_reported(0, rig.time);
  EXPECT(rig.model.in_doubt(1, 0));
  EXPECT(!next_write_is_rmw_accepted(rig, 79, 5));
}

// The write descriptor of D' was at the bridge without data when the drive link dropped.
// Whether the core had started its data cannot be seen, so either kind may follow.
TEST(model_open_write_without_data_at_loss_is_undecided) {
  for (bool reconstruct : {true, false}) {
    Rig rig;
    initialize(rig, 0);
    SmallWrite w = start_small_write(rig, 80, 4, pattern(27));
    rig.read(w.read_d), rig.read(w.read_p), rig.read(w.read_q);
    w.write_d = rig.desc(kOpWrite, 3, 0, 4);
    rig.model.epoch_changed(0, 1, rig.time);
    rig.model.child_dropped(w.write_d);
    rig.model.quiesce_reported(0, rig.time);
    rig.complete(80, 4, Status::not_ready);
    EXPECT(rig.model.in_doubt(1, 0));
    if (reconstruct) EXPECT(next_write_is_reconstruct_accepted(rig, 81, 5));
    else EXPECT(next_write_is_rmw_accepted(rig, 81, 5));
    // once the kind has shown the table, the model holds to it
    EXPECT_EQ(rig.model.in_doubt(1, 0), reconstruct);
  }
}

// A reconstruct-write queues the writes of the new chunk, P and Q with its reads, so any
// of them can carry the first flag.
TEST(model_reconstruct_first_flag_on_a_write) {
  Rig rig;
  rig.model.mark_in_doubt(1, 0);
  Block fresh = pattern(28);
  rig.command(kOpWrite, 82, 1, 1, {fresh});
  rig.model.write_requested(82, 6, 0, rig.time);
  uint64_t write_p = rig.desc(kOpWrite, 5, 0, 6, true);
  uint64_t write_d = rig.desc(kOpWrite, 2, 0, 6);
  std::vector<uint64_t> reads{rig.desc(kOpRead, 1, 0, 6), rig.desc(kOpRead, 3, 0, 6), rig.desc(kOpRead, 4, 0, 6)};
  uint64_t write_q = rig.desc(kOpWrite, 0, 0, 6);
  std::vector<Block> data;
  for (uint64_t r : reads) data.push_back(rig.read(r));
  rig.land(write_d, fresh);
  rig.land(write_p, xor_of({data[0], fresh, data[1], data[2]}));
  rig.land(write_q, xor_of({data[0], times(2, fresh), times(4, data[1]), times(8, data[2])}));
  rig.complete(82, 6, Status::success);
  rig.model.finish();
  EXPECT(rig.clean());
  EXPECT(!rig.model.in_doubt(1, 0));
  for (const std::string& e : rig.model.errors()) std::printf("    %s\n", e.c_str());
}

// The core frees a parent number when it sends the CPL, so the next command can use it
// before that CPL has reached the host bridge.
TEST(model_parent_number_reused_before_cpl_arrives) {
  Rig rig;
  rig.command(kOpRead, 90, 4, 1);  // stripe 1 D0 on member 0
  rig.command(kOpRead, 91, 9, 1);  // stripe 2 D1, also on member 0
  uint64_t a = rig.desc(kOpRead, 0, 1, 0, true);
  Block x = rig.read(a);
  uint64_t b = rig.desc(kOpRead, 0, 2, 0, true, 2);
  Block y = rig.read(b);
  rig.complete(90, 0, Status::success, {x});
  rig.complete(91, 0, Status::success, {y});
  rig.model.finish();
  EXPECT(rig.clean());
  for (const std::string& e : rig.model.errors()) std::printf("    %s\n", e.c_str());
}

// A parent number still busy with unfinished children is not taken by another command.
TEST(model_catches_parent_number_of_busy_command) {
  Rig rig;
  rig.command(kOpRead, 92, 4, 2);  // stripe 1 D0 and D1 on members 0 and 1
  rig.command(kOpRead, 93, 9, 1);  // stripe 2 D1 on member 0
  uint64_t a = rig.desc(kOpRead, 0, 1, 0, true);
  rig.read(a);
  rig.desc(kOpRead, 0, 2, 0, true, 2);  // command 92 still waits for D1, so its number is taken
  rig.model.finish();
  EXPECT(!rig.clean());
}
