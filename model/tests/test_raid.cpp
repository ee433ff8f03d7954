// Parity, placement, child sets and front-end checks
#include <set>

#include "hba/model.hpp"
#include "runner.hpp"

using namespace hba;

namespace {

VirtualDrive make_drive(Level level, unsigned members, uint32_t base = 100, uint32_t stripes = 1000) {
  VirtualDrive drive;
  drive.enable = true;
  drive.level = level;
  drive.members = members;
  for (unsigned k = 0; k < kMembers; ++k) drive.map[k] = uint8_t(k);
  drive.base = base;
  drive.stripes = stripes;
  return drive;
}

Block filled(uint8_t byte0, uint8_t byte1) {
  Block block{};
  block[0] = byte0;
  block[1] = byte1;
  block[4095] = byte0;
  return block;
}

std::multiset<std::pair<unsigned, unsigned>> members_of(const std::vector<PlannedChild>& children) {
  std::multiset<std::pair<unsigned, unsigned>> set;
  for (const PlannedChild& child : children) set.insert({child.opcode, child.chunk.member});
  return set;
}

}  // namespace

TEST(gf_products_by_hand) {
  EXPECT_EQ(gf_mul(0x80, 0x02), 0x1D);
  EXPECT_EQ(gf_mul(0x80, 0x04), 0x3A);
  EXPECT_EQ(gf_mul(0xFF, 0x08), 0xAB);
  EXPECT_EQ(gf_mul(0xCA, 0x02), 0x89);
  EXPECT_EQ(gf_mul(0xB5, 0x04), 0xEE);
  EXPECT_EQ(gf_pow2(0), 0x01);
  EXPECT_EQ(gf_pow2(3), 0x08);
  EXPECT_EQ(gf_pow2(8), 0x1D);
  EXPECT_EQ(gf_pow2(255), 0x01);
}

TEST(pq_vectors_by_hand) {
  // worked in tests/cases/model/pq_vectors.txt
  Block d0 = filled(0x01, 0x53), d1 = filled(0x02, 0xCA), d2 = filled(0x80, 0x00), d3 = filled(0xFF, 0x11);
  Block p, q;
  compute_parity({&d0, &d1, &d2, &d3}, p, &q);
  EXPECT_EQ(p[0], 0x7C);
  EXPECT_EQ(q[0], 0x94);
  EXPECT_EQ(p[1], 0x88);
  EXPECT_EQ(q[1], 0x52);
  EXPECT_EQ(p[4095], 0x7C);
  EXPECT_EQ(p[2], 0x00);

  Block r5;
  compute_parity({&d0, &d1, &d2}, r5, nullptr);
  EXPECT_EQ(r5[0], 0x83);
}

TEST(rmw_fold_by_hand) {
  VirtualDrive drive = make_drive(Level::raid6, 6);
  PlannedOp op = plan_op(drive, true, 0, 2, 1, false, false);
  EXPECT(op.kind == OpKind::rmw_write);
  // reads: D2, P, Q in that order
  Block old_d2 = filled(0x80, 0x00), old_p = filled(0x7C, 0x88), old_q = filled(0x94, 0x52);
  Block new_d2 = filled(0x35, 0x00);
  std::vector<Block> images = write_images(drive, op, {new_d2}, {old_d2, old_p, old_q});
  EXPECT_EQ(images.size(), size_t(3));
  EXPECT(images[0] == new_d2);
  EXPECT_EQ(images[1][0], 0xC9);
  EXPECT_EQ(images[2][0], 0x7A);
  EXPECT_EQ(images[1][1], 0x88);
  EXPECT_EQ(images[2][1], 0x52);
}

TEST(reconstruct_images_recompute_parity) {
  VirtualDrive drive = make_drive(Level::raid6, 6);
  PlannedOp op = plan_op(drive, true, 0, 2, 1, false, true);
  EXPECT(op.kind == OpKind::reconstruct_write);
  // reads D0, D1, D3; a stale P and Q play no part
  std::vector<Block> old{filled(0x01, 0x53), filled(0x02, 0xCA), filled(0xFF, 0x11)};
  // writes D2, P and Q only
  std::vector<Block> images = write_images(drive, op, {filled(0x35, 0x00)}, old);
  EXPECT_EQ(images.size(), size_t(3));
  EXPECT(images[0] == filled(0x35, 0x00));
  EXPECT_EQ(images[1][0], 0xC9);
  EXPECT_EQ(images[2][0], 0x7A);
}

TEST(placement_left_symmetric) {
  // RAID 6, 8 members, stripe 9: P at 6, Q at 7, data 0..5 at 0..5
  VirtualDrive r6 = make_drive(Level::raid6, 8);
  EXPECT_EQ(place_chunk(r6, 9, ChunkRole::p).position, 6u);
  EXPECT_EQ(place_chunk(r6, 9, ChunkRole::q).position, 7u);
  for (unsigned j = 0; j < 6; ++j) EXPECT_EQ(place_chunk(r6, 9, ChunkRole::data, j).position, j);

  // RAID 6, 6 members: stripe 0 P5 Q0 D 1 2 3 4; stripe 1 P4 Q5 D 0 1 2 3; stripe 2 P3 Q4 D 5 0 1 2
  VirtualDrive r6s = make_drive(Level::raid6, 6);
  const unsigned expect6[3][6] = {{5, 0, 1, 2, 3, 4}, {4, 5, 0, 1, 2, 3}, {3, 4, 5, 0, 1, 2}};
  for (unsigned s = 0; s < 3; ++s) {
    EXPECT_EQ(place_chunk(r6s, s, ChunkRole::p).position, expect6[s][0]);
    EXPECT_EQ(place_chunk(r6s, s, ChunkRole::q).position, expect6[s][1]);
    for (unsigned j = 0; j < 4; ++j) EXPECT_EQ(place_chunk(r6s, s, ChunkRole::data, j).position, expect6[s][2 + j]);
  }

  // RAID 5, 4 members: stripe 0 P3 D 0 1 2; 1 P2 D 3 0 1; 2 P1 D 2 3 0; 3 P0 D 1 2 3; 4 as 0
  VirtualDrive r5 = make_drive(Level::raid5, 4);
  const unsigned expect5[5][4] = {{3, 0, 1, 2}, {2, 3, 0, 1}, {1, 2, 3, 0}, {0, 1, 2, 3}, {3, 0, 1, 2}};
  for (unsigned s = 0; s < 5; ++s) {
    EXPECT_EQ(place_chunk(r5, s, ChunkRole::p).position, expect5[s][0]);
    for (unsigned j = 0; j < 3; ++j) EXPECT_EQ(place_chunk(r5, s, ChunkRole::data, j).position, expect5[s][1 + j]);
  }

  // RAID 5, 3 members, stripe 5: P at 0, data at 1 and 2; member LBA is base + stripe
  VirtualDrive r5s = make_drive(Level::raid5, 3, 7);
  EXPECT_EQ(place_chunk(r5s, 5, ChunkRole::p).position, 0u);
  EXPECT_EQ(place_chunk(r5s, 5, ChunkRole::data, 1).position, 2u);
  EXPECT_EQ(place_chunk(r5s, 5, ChunkRole::data, 1).lba, 12u);

  // the map moves positions onto drive link members
  VirtualDrive mapped = r5;
  mapped.map = {6, 4, 2, 0, 1, 3, 5, 7};
  EXPECT_EQ(place_chunk(mapped, 1, ChunkRole::p).member, 2u);
  EXPECT_EQ(place_chunk(mapped, 1, ChunkRole::data, 0).member, 0u);
}

// Every row of the stripe operation table, both levels, 3 to 8 members, every k and start.
TEST(child_table_every_row) {
  for (Level level : {Level::raid5, Level::raid6}) {
    bool raid6 = level == Level::raid6;
    for (unsigned n = raid6 ? 4 : 3; n <= 8; ++n) {
      VirtualDrive drive = make_drive(level, n);
      unsigned d = raid6 ? n - 2 : n - 1;
      unsigned parity = raid6 ? 2 : 1;
      for (uint64_t stripe = 0; stripe < n; ++stripe) {
        ChunkPlace p = place_chunk(drive, stripe, ChunkRole::p);
        for (unsigned first = 0; first < d; ++first) {
          for (unsigned k = 1; first + k <= d; ++k) {
            std::multiset<std::pair<unsigned, unsigned>> data_reads, data_writes, parity_reads, parity_writes;
            for (unsigned j = first; j < first + k; ++j) {
              unsigned member = (p.position + parity + j) % n;
              data_reads.insert({kOpRead, member});
              data_writes.insert({kOpWrite, member});
            }
            parity_reads.insert({kOpRead, p.position});
            parity_writes.insert({kOpWrite, p.position});
            if (raid6) {
              parity_reads.insert({kOpRead, (p.position + 1) % n});
              parity_writes.insert({kOpWrite, (p.position + 1) % n});
            }

            PlannedOp read = plan_op(drive, false, stripe, first, k, false, false);
            EXPECT(read.kind == OpKind::read);
            EXPECT_EQ(read.reads.size(), size_t(k));
            EXPECT(read.writes.empty());
            EXPECT(members_of(read.reads) == data_reads);

            PlannedOp write = plan_op(drive, true, stripe, first, k, true, false);
            if (k == d) {
              EXPECT(write.kind == OpKind::full_write);
              EXPECT(write.reads.empty());
              EXPECT_EQ(write.writes.size(), size_t(n));
              std::set<unsigned> members;
              for (const PlannedChild& child : write.writes) members.insert(child.chunk.member);
              EXPECT_EQ(members.size(), size_t(n));
            } else {
              EXPECT(write.kind == OpKind::rmw_write);
              EXPECT_EQ(write.reads.size(), size_t(k + parity));
              EXPECT_EQ(write.writes.size(), size_t(k + parity));
              auto reads = data_reads;
              reads.insert(parity_reads.begin(), parity_reads.end());
              auto writes = data_writes;
              writes.insert(parity_writes.begin(), parity_writes.end());
              EXPECT(members_of(write.reads) == reads);
              EXPECT(members_of(write.writes) == writes);
              // a stripe in doubt reads the other data chunks and writes the new ones, P and Q
              PlannedOp rebuild = plan_op(drive, true, stripe, first, k, true, true);
              EXPECT(rebuild.kind == OpKind::reconstruct_write);
              EXPECT_EQ(rebuild.reads.size(), size_t(d - k));
              EXPECT(members_of(rebuild.writes) == writes);
              for (const PlannedChild& child : rebuild.reads) EXPECT(!data_reads.count({kOpRead, child.chunk.member}));
            }
            for (const PlannedChild& child : write.writes) {
              EXPECT(child.fua);
              EXPECT_EQ(child.chunk.lba, 100 + stripe);
            }
          }
        }
      }
    }
  }
}

TEST(reconstruct_writes_changed_chunks) {
  VirtualDrive drive = make_drive(Level::raid6, 8);
  PlannedOp op = plan_op(drive, true, 3, 1, 2, false, true);
  EXPECT_EQ(op.reads.size(), size_t(4));
  EXPECT_EQ(op.writes.size(), size_t(4));
  VirtualDrive small = make_drive(Level::raid5, 5);
  PlannedOp single = plan_op(small, true, 2, 3, 1, false, true);
  EXPECT_EQ(single.reads.size(), size_t(3));
  EXPECT_EQ(single.writes.size(), size_t(2));
}

TEST(fua_on_prereads_option) {
  VirtualDrive drive = make_drive(Level::raid5, 5);
  PlanOptions options;
  options.fua_on_prereads = false;
  PlannedOp op = plan_op(drive, true, 0, 0, 1, true, false, options);
  for (const PlannedChild& child : op.reads) EXPECT(!child.fua);
  for (const PlannedChild& child : op.writes) EXPECT(child.fua);
  PlannedOp read = plan_op(drive, false, 0, 0, 2, true, false, options);
  for (const PlannedChild& child : read.reads) EXPECT(child.fua);
}

TEST(command_walks_stripes) {
  DriveTable table{};
  table[0] = make_drive(Level::raid6, 6);
  HostCommand command;
  command.opcode = kOpWrite;
  command.nsid = 1;
  command.slba = 2;
  command.nlb = 6;  // 7 blocks: chunks 2-3 of stripe 0, all of stripe 1, chunk 0 of stripe 2
  auto ops = plan_command(table, command, nullptr);
  EXPECT_EQ(ops.size(), size_t(3));
  if (ops.size() != 3) return;
  EXPECT(ops[0].kind == OpKind::rmw_write);
  EXPECT_EQ(ops[0].first_chunk, 2u);
  EXPECT_EQ(ops[0].chunk_count, 2u);
  EXPECT_EQ(ops[0].first_block, 0u);
  EXPECT(ops[1].kind == OpKind::full_write);
  EXPECT_EQ(ops[1].first_block, 2u);
  EXPECT(ops[2].kind == OpKind::rmw_write);
  EXPECT_EQ(ops[2].stripe, 2u);
  EXPECT_EQ(ops[2].first_block, 6u);
  EXPECT_EQ(ops[2].chunk_count, 1u);

  auto in_doubt = [](uint64_t stripe) { return stripe == 2; };
  auto doubted = plan_command(table, command, in_doubt);
  EXPECT(doubted[0].kind == OpKind::rmw_write);
  EXPECT(doubted[2].kind == OpKind::reconstruct_write);
}

TEST(front_end_checks) {
  DriveTable table{};
  table[0] = make_drive(Level::raid5, 4, 0, 10);  // capacity 30 blocks
  table[1] = make_drive(Level::raid6, 4, 0, 10);
  table[1].enable = false;
  Conditions up;
  HostCommand command;
  command.nsid = 1;
  command.slba = 29;
  EXPECT(check_command(table, command, up) == Status::success);
  command.nlb = 1;
  EXPECT(check_command(table, command, up) == Status::lba_range);
  command.slba = ~0ull;
  command.nlb = 0;
  EXPECT(check_command(table, command, up) == Status::lba_range);
  command.slba = 0;
  command.opcode = 0x09;
  EXPECT(check_command(table, command, up) == Status::invalid_opcode);
  command.opcode = kOpRead;
  command.nlb = 255;
  EXPECT(check_command(table, command, up) == Status::lba_range);
  command.nlb = 256;
  EXPECT(check_command(table, command, up) == Status::lba_range);
  command.nlb = 0;
  for (uint32_t nsid : {0u, 2u, 9u}) {
    command.nsid = nsid;
    EXPECT(check_command(table, command, up) == Status::invalid_namespace);
  }
  command.nsid = 1;
  Conditions down;
  down.drive_link_up = false;
  EXPECT(check_command(table, command, down) == Status::not_ready);
  Conditions missing;
  missing.members_present = 0xFF & ~(1u << 3);
  EXPECT(check_command(table, command, missing) == Status::not_ready);
  missing.members_present = 0xFF & ~(1u << 5);
  EXPECT(check_command(table, command, missing) == Status::success);

  // several faults give the worst of them
  table[0].stripes = 1000;
  command.opcode = 0x00;
  command.nlb = 300;
  EXPECT(check_command(table, command, up) == Status::invalid_field);
  EXPECT(check_command(table, command, down) == Status::not_ready);
}

TEST(status_order) {
  EXPECT(worse(Status::success, Status::invalid_opcode) == Status::invalid_opcode);
  EXPECT(worse(Status::read_error, Status::write_fault) == Status::read_error);
  EXPECT(worse(Status::not_ready, Status::write_fault) == Status::write_fault);
  EXPECT(worse(Status::aborted, Status::internal) == Status::internal);
  EXPECT(worse(Status::aborted, Status::invalid_opcode) == Status::invalid_opcode);
  EXPECT(worse(Status::data_transfer, Status::internal) == Status::internal);
  EXPECT(worst_of({Status::success, Status::aborted, Status::read_error, Status::not_ready}) == Status::read_error);
  EXPECT(worst_of({}) == Status::success);
  EXPECT_EQ(uint16_t(Status::write_fault), 0x280);
  EXPECT_EQ(uint16_t(Status::read_error), 0x281);
}

TEST(descriptor_and_command_fields) {
  Descriptor desc;
  desc.opcode = kOpWrite;
  desc.member = 5;
  desc.fua = true;
  desc.first = true;
  desc.child = 0xA7;
  desc.child_gen = 0x55;
  desc.lba = 0x123456789ull;
  desc.parent = 0x2A;
  desc.stripe_op = 0x15;
  desc.stripe = 0xDEADBEEF;
  auto words = encode_descriptor(desc);
  EXPECT_EQ(words[0], 0x55A71D01u);
  EXPECT_EQ(words[2], 0x23456789u);
  EXPECT_EQ(words[3], 0x1u);
  EXPECT_EQ(words[5], 0x152Au);
  Descriptor back = decode_descriptor(words);
  EXPECT_EQ(back.child, desc.child);
  EXPECT_EQ(back.lba, desc.lba);
  EXPECT_EQ(back.stripe_op, desc.stripe_op);

  HostCommand command;
  command.opcode = kOpWrite;
  command.cid = 0xBEEF;
  command.nsid = 3;
  command.slba = 0x1122334455ull;
  command.nlb = 17;
  command.fua = true;
  auto cmd = encode_command(command);
  EXPECT_EQ(cmd[0], 0xBEEF0001u);
  EXPECT_EQ(cmd[12], 0x40000011u);
  EXPECT_EQ(cmd[11], 0x11u);
  EXPECT_EQ(decode_command(cmd).slba, command.slba);

  EXPECT_EQ(drive_tag(0x7F, 0xFF, 7), 0x3FFFFu);
  EXPECT_EQ(host_read_tag(1, 2, 3), (1u << 12) | (2u << 4) | (3u << 1));
  EXPECT_EQ(host_write_tag(1, 2, 3), (1u << 8) | (2u << 3) | 3u);
}

TEST(default_block_avoids_idle_word) {
  unsigned idle = 0;
  for (unsigned member = 0; member < 8; ++member)
    for (uint64_t lba = 0; lba < 64; ++lba) {
      Block block = default_block(member, lba);
      for (unsigned f = 0; f < kBlockFrames; ++f)
        for (uint32_t word : block_frame_words(block, f)) idle += word == kIdleWord;
    }
  EXPECT_EQ(idle, 0u);
  EXPECT(!(default_block(1, 5) == default_block(2, 5)));
  EXPECT(!(default_block(1, 5) == default_block(1, 6)));
  EXPECT(default_block(3, 9) == default_block(3, 9));
}
