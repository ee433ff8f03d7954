#include <algorithm>

#include "hba/model.hpp"

namespace hba {

// GF(2^8)

uint8_t gf_mul(uint8_t a, uint8_t b) {
  unsigned product = 0;
  unsigned x = a;
  for (unsigned bit = 0; bit < 8; ++bit) {
    if (b & (1u << bit)) product ^= x;
    x <<= 1;
    if (x & 0x100) x ^= 0x11D;
  }
  return uint8_t(product);
}

uint8_t gf_pow2(unsigned exponent) {
  uint8_t value = 1;
  for (unsigned i = 0; i < exponent % 255; ++i) value = gf_mul(value, 2);
  return value;
}

void compute_parity(const std::vector<const Block*>& data, Block& p, Block* q) {
  p.fill(0);
  if (q) q->fill(0);
  for (unsigned j = 0; j < data.size(); ++j) {
    const Block& chunk = *data[j];
    for (unsigned i = 0; i < kBlockBytes; ++i) p[i] ^= chunk[i];
    if (!q) continue;
    uint8_t coefficient = gf_pow2(j);
    for (unsigned i = 0; i < kBlockBytes; ++i) (*q)[i] ^= gf_mul(coefficient, chunk[i]);
  }
}

// table entry

unsigned VirtualDrive::data_chunks() const {
  unsigned parity = parity_chunks();
  return members > parity ? members - parity : 0;
}

uint64_t VirtualDrive::capacity() const { return uint64_t(stripes) * data_chunks(); }

bool VirtualDrive::valid() const {
  unsigned low = level == Level::raid6 ? 4 : 3;
  if (members < low || members > kMembers) return false;
  uint8_t seen = 0;
  for (unsigned k = 0; k < members; ++k) {
    if (map[k] >= kMembers || (seen >> map[k]) & 1) return false;
    seen |= uint8_t(1u << map[k]);
  }
  return true;
}

// left-symmetric placement

ChunkPlace place_chunk(const VirtualDrive& drive, uint64_t stripe, ChunkRole role, unsigned index) {
  unsigned n = drive.members;
  unsigned r = unsigned(stripe % n);
  unsigned p = n - 1 - r;
  ChunkPlace place;
  place.role = role;
  place.index = role == ChunkRole::data ? index : 0;
  bool raid6 = drive.level == Level::raid6;
  switch (role) {
    case ChunkRole::p: place.position = p; break;
    case ChunkRole::q: place.position = (p + 1) % n; break;
    case ChunkRole::data: place.position = (p + (raid6 ? 2 : 1) + index) % n; break;
  }
  place.member = drive.map[place.position];
  place.lba = uint64_t(drive.base) + stripe;
  return place;
}

std::vector<ChunkPlace> stripe_chunks(const VirtualDrive& drive, uint64_t stripe) {
  std::vector<ChunkPlace> chunks;
  for (unsigned j = 0; j < drive.data_chunks(); ++j)
    chunks.push_back(place_chunk(drive, stripe, ChunkRole::data, j));
  chunks.push_back(place_chunk(drive, stripe, ChunkRole::p));
  if (drive.level == Level::raid6) chunks.push_back(place_chunk(drive, stripe, ChunkRole::q));
  return chunks;
}

const char* op_kind_name(OpKind kind) {
  switch (kind) {
    case OpKind::read: return "read";
    case OpKind::full_write: return "full-stripe write";
    case OpKind::rmw_write: return "read-modify-write";
    case OpKind::reconstruct_write: return "reconstruct-write";
  }
  return "unknown";
}

// front end

Status check_command(const DriveTable& table, const HostCommand& command, const Conditions& conditions) {
  Status status = Status::success;
  if (command.opcode != kOpRead && command.opcode != kOpWrite) status = worse(status, Status::invalid_opcode);
  if (command.nlb >= kMaxBlocks) status = worse(status, Status::invalid_field);
  if (command.nsid == 0 || command.nsid > kVirtualDrives || !table[command.nsid - 1].enable)
    return worse(status, Status::invalid_namespace);

  const VirtualDrive& drive = table[command.nsid - 1];
  uint64_t capacity = drive.capacity();
  if (command.slba >= capacity || capacity - command.slba < command.blocks())
    status = worse(status, Status::lba_range);

  bool members_missing = false;
  for (unsigned k = 0; k < drive.members; ++k)
    if (!((conditions.members_present >> drive.map[k]) & 1)) members_missing = true;
  if (!conditions.drive_link_up || members_missing) status = worse(status, Status::not_ready);
  return status;
}

// stripe operations

PlannedOp plan_op(const VirtualDrive& drive, bool write, uint64_t stripe, unsigned first_chunk,
                  unsigned count, bool fua, bool in_doubt, const PlanOptions& options) {
  PlannedOp op;
  op.stripe = stripe;
  op.first_chunk = first_chunk;
  op.chunk_count = count;
  unsigned d = drive.data_chunks();
  bool raid6 = drive.level == Level::raid6;
  auto child = [&](uint8_t opcode, ChunkRole role, unsigned index, bool child_fua) {
    return PlannedChild{opcode, place_chunk(drive, stripe, role, index), child_fua};
  };
  auto add_parity = [&](std::vector<PlannedChild>& list, uint8_t opcode, bool child_fua) {
    list.push_back(child(opcode, ChunkRole::p, 0, child_fua));
    if (raid6) list.push_back(child(opcode, ChunkRole::q, 0, child_fua));
  };
  bool written_fua = fua;
  bool preread_fua = options.fua_on_prereads && fua;

  if (!write) {
    op.kind = OpKind::read;
    for (unsigned j = first_chunk; j < first_chunk + count; ++j)
      op.reads.push_back(child(kOpRead, ChunkRole::data, j, fua));
    return op;
  }

  if (count == d) {
    op.kind = OpKind::full_write;
    for (unsigned j = 0; j < d; ++j) op.writes.push_back(child(kOpWrite, ChunkRole::data, j, written_fua));
    add_parity(op.writes, kOpWrite, written_fua);
    return op;
  }

  if (!in_doubt) {
    op.kind = OpKind::rmw_write;
    for (unsigned j = first_chunk; j < first_chunk + count; ++j) {
      op.reads.push_back(child(kOpRead, ChunkRole::data, j, preread_fua));
      op.writes.push_back(child(kOpWrite, ChunkRole::data, j, written_fua));
    }
    add_parity(op.reads, kOpRead, preread_fua);
    add_parity(op.writes, kOpWrite, written_fua);
    return op;
  }

  op.kind = OpKind::reconstruct_write;
  for (unsigned j = 0; j < d; ++j) {
    bool written = j >= first_chunk && j < first_chunk + count;
    if (written) op.writes.push_back(child(kOpWrite, ChunkRole::data, j, written_fua));
    else op.reads.push_back(child(kOpRead, ChunkRole::data, j, preread_fua));
  }
  add_parity(op.writes, kOpWrite, written_fua);
  return op;
}

std::vector<PlannedOp> plan_command(const DriveTable& table, const HostCommand& command,
                                    const std::function<bool(uint64_t stripe)>& in_doubt,
                                    const PlanOptions& options) {
  std::vector<PlannedOp> ops;
  if (check_command(table, command, Conditions{}) != Status::success) return ops;
  const VirtualDrive& drive = table[command.nsid - 1];
  unsigned d = drive.data_chunks();
  bool write = command.opcode == kOpWrite;
  uint64_t block = command.slba;
  uint64_t end = command.slba + command.blocks();
  while (block < end) {
    uint64_t stripe = block / d;
    unsigned first = unsigned(block % d);
    unsigned count = unsigned(std::min<uint64_t>(d - first, end - block));
    PlannedOp op = plan_op(drive, write, stripe, first, count, command.fua,
                           write && in_doubt && in_doubt(stripe), options);
    op.first_block = uint32_t(block - command.slba);
    ops.push_back(op);
    block += count;
  }
  return ops;
}

// parity of the chunks a write operation carries

std::vector<Block> write_images(const VirtualDrive& drive, const PlannedOp& op,
                                const std::vector<Block>& host, const std::vector<Block>& old) {
  unsigned d = drive.data_chunks();
  bool raid6 = drive.level == Level::raid6;
  std::vector<Block> data(d);
  Block p{}, q{};

  auto new_chunk = [&](unsigned j) -> const Block* {
    if (j < op.first_chunk || j >= op.first_chunk + op.chunk_count) return nullptr;
    unsigned offset = j - op.first_chunk;
    return offset < host.size() ? &host[offset] : nullptr;
  };

  if (op.kind == OpKind::rmw_write) {
    // fold D ^ D' into the old P and Q, in the order the reads list them
    Block old_p{}, old_q{};
    std::vector<const Block*> old_data(d, nullptr);
    for (unsigned r = 0; r < op.reads.size() && r < old.size(); ++r) {
      const ChunkPlace& chunk = op.reads[r].chunk;
      if (chunk.role == ChunkRole::data) old_data[chunk.index] = &old[r];
      if (chunk.role == ChunkRole::p) old_p = old[r];
      if (chunk.role == ChunkRole::q) old_q = old[r];
    }
    p = old_p;
    q = old_q;
    for (unsigned j = op.first_chunk; j < op.first_chunk + op.chunk_count; ++j) {
      const Block* fresh = new_chunk(j);
      if (!fresh || !old_data[j]) continue;
      data[j] = *fresh;
      uint8_t coefficient = gf_pow2(j);
      for (unsigned i = 0; i < kBlockBytes; ++i) {
        uint8_t delta = (*old_data[j])[i] ^ (*fresh)[i];
        p[i] ^= delta;
        if (raid6) q[i] ^= gf_mul(coefficient, delta);
      }
    }
  } else {
    // full stripe or reconstruct: every data chunk is in hand, P and Q from scratch
    for (unsigned r = 0; r < op.reads.size() && r < old.size(); ++r)
      if (op.reads[r].chunk.role == ChunkRole::data) data[op.reads[r].chunk.index] = old[r];
    for (unsigned j = 0; j < d; ++j)
      if (const Block* fresh = new_chunk(j)) data[j] = *fresh;
    std::vector<const Block*> sources;
    for (const Block& chunk : data) sources.push_back(&chunk);
    compute_parity(sources, p, raid6 ? &q : nullptr);
  }

  std::vector<Block> images;
  for (const PlannedChild& child : op.writes) {
    switch (child.chunk.role) {
      case ChunkRole::data: images.push_back(data[child.chunk.index]); break;
      case ChunkRole::p: images.push_back(p); break;
      case ChunkRole::q: images.push_back(q); break;
    }
  }
  return images;
}

Status worst_of(const std::vector<Status>& statuses) {
  Status status = Status::success;
  for (Status s : statuses) status = worse(status, s);
  return status;
}

}  // namespace hba
