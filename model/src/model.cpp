#include <algorithm>
#include <cstdarg>
#include <climits>
#include <cstdio>
#include <map>
#include <set>
#include <sstream>
#include <tuple>

#include "hba/model.hpp"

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

using StripeKey = std::pair<unsigned, uint64_t>;  // nsid, stripe
using BlockKey = std::pair<unsigned, uint64_t>;   // member, LBA

// What the core's in-doubt table may hold for a stripe. The model cannot see every
// outcome that decides a mark (a write's data may or may not have left before a loss), so
// it keeps both answers until the kind of the next partial write shows which one holds.
struct Doubt {
  bool clear = true;
  bool held = false;
  bool operator==(const Doubt& other) const { return clear == other.clear && held == other.held; }
};
constexpr Doubt kClear{true, false};
constexpr Doubt kHeld{false, true};

Doubt either(Doubt a, Doubt b) { return Doubt{a.clear || b.clear, a.held || b.held}; }

// How one write child ended, as the core may have seen it
enum WriteEnd : unsigned { kSucceeded = 1, kMayHaveLanded = 2, kNotLanded = 4 };

// The in-doubt table holds 32 stripes.
constexpr unsigned kDoubtEntries = 32;

}  // namespace

struct Model::State {
  ModelOptions options;
  DriveTable table{};
  Conditions conditions;
  std::map<BlockKey, Block> contents;
  std::map<StripeKey, Doubt> doubt_at_start;  // stripes a test marked in doubt
  std::set<unsigned> doubt_overflow;          // virtual drives whose table may have overflowed
  std::set<StripeKey> written_stripes;
  std::map<StripeKey, bool> consistent_before;  // at the first write, or after a whole-stripe write
  std::map<std::pair<uint16_t, uint64_t>, Status> failures_ahead;  // cid, stripe

  std::vector<std::string> errors;
  uint64_t checks = 0;
  uint64_t completed = 0;
  uint64_t sequence = 0;  // orders bridge events
  bool link_window = false;
  bool quiesced = false;
  std::vector<LatencySample> latencies;

  struct Child {
    Descriptor desc;
    uint64_t time_ps = 0;
    uint64_t arrival = 0;
    int command = -1;
    int op = -1;
    bool executed = false;
    uint64_t executed_at = 0;
    uint16_t read_status = 0;
    std::shared_ptr<Block> read_data;
    bool landed = false;
    std::shared_ptr<Block> landed_data;
    bool landing_checked = false;
    bool completed = false;
    uint64_t completed_at = 0;
    uint16_t status = 0;
    bool aborted = false;
    bool acknowledged = false;
    bool dropped = false;
    bool open_at_loss = false;
    bool unacknowledged_at_loss = false;
    bool done() const { return completed || dropped; }
  };
  std::map<uint64_t, Child> children;

  struct Op {
    uint64_t stripe = 0;
    bool write = false;
    std::vector<PlannedOp> candidates;  // read or full write: one; partial write: RMW, reconstruct
    std::vector<bool> allowed;
    bool kind_decided = false;          // allowed set fixed from the doubt state at the first DESC
    uint64_t cut_at = 0;                // first epoch change while the operation could still run
    std::map<std::pair<uint8_t, uint8_t>, uint64_t> matched;  // opcode, member -> serial
    int stripe_op = -1;
    Status failure = Status::success;   // injected inside the core
    bool reported = false;
    uint64_t first_arrival = 0;
  };

  struct Command {
    HostCommand command;
    std::vector<Block> data;
    Status reject = Status::success;
    bool window = false;
    std::vector<Op> ops;
    int parent = -1;
    bool parent_definite = false;
    bool completed = false;
    bool host_lost = false;
    bool link_affected = false;
    uint64_t last_sent_ps = 0;
    unsigned sends = 0;
    bool first_desc_seen = false;
  };
  std::vector<Command> commands;
  std::map<uint16_t, int> open_by_cid;
  std::set<int> live;  // commands not yet completed, those lost with the host link included
  std::map<StripeKey, std::vector<std::pair<int, int>>> writers;  // write ops of each stripe

  struct Binding {
    int command = -1;
    std::vector<uint64_t> pending;
  };
  std::array<Binding, 64> bindings;

  void error(const std::string& text) {
    if (options.stop_on_first_error && !errors.empty()) return;
    errors.push_back(text);
  }
  void check(bool condition, const std::string& text) {
    ++checks;
    if (!condition) error(text);
  }

  Block content(unsigned member, uint64_t lba) const {
    auto found = contents.find({member, lba});
    return found == contents.end() ? default_block(member, lba) : found->second;
  }

  bool consistent(unsigned nsid, uint64_t stripe) const {
    const VirtualDrive& drive = table[nsid - 1];
    std::vector<Block> data;
    Block p{}, q{}, held_p{}, held_q{};
    for (const ChunkPlace& chunk : stripe_chunks(drive, stripe)) {
      if (chunk.role == ChunkRole::data) data.push_back(content(chunk.member, chunk.lba));
      else if (chunk.role == ChunkRole::p) held_p = content(chunk.member, chunk.lba);
      else held_q = content(chunk.member, chunk.lba);
    }
    std::vector<const Block*> sources;
    for (const Block& chunk : data) sources.push_back(&chunk);
    bool raid6 = drive.level == Level::raid6;
    compute_parity(sources, p, raid6 ? &q : nullptr);
    return p == held_p && (!raid6 || q == held_q);
  }

  // stripes in doubt

  const PlannedOp* single_plan(const Op& op) const {
    const PlannedOp* plan = nullptr;
    for (unsigned c = 0; c < op.candidates.size(); ++c)
      if (op.allowed[c]) {
        if (plan) return nullptr;
        plan = &op.candidates[c];
      }
    return plan;
  }

  // An operation that could still run when an epoch changed may have had write data on
  // the wire that no one saw, and its completions may never have reached the core.
  unsigned write_end(const Op& op, const PlannedChild& write) const {
    auto found = op.matched.find({kOpWrite, write.chunk.member});
    if (found == op.matched.end()) return op.cut_at ? kMayHaveLanded | kNotLanded : kNotLanded;
    const Child& child = children.at(found->second);
    if (child.open_at_loss) return child.landed ? kMayHaveLanded : kMayHaveLanded | kNotLanded;
    if (!child.completed) return kSucceeded | kMayHaveLanded | kNotLanded;
    if (child.aborted) return kNotLanded;
    bool lost = child.unacknowledged_at_loss && !child.acknowledged;
    if (child.status == uint16_t(Status::success)) return lost ? kSucceeded | kMayHaveLanded : kSucceeded;
    return child.landed ? kMayHaveLanded : kMayHaveLanded | kNotLanded;
  }

  // The table after one write operation, from the table before it. A mark is removed when
  // every write child succeeded, kept when a write may have landed, and otherwise the
  // stripe goes back to what it was.
  Doubt after_op(const Op& op, const PlannedOp& plan, Doubt before) const {
    std::vector<unsigned> ends;
    for (const PlannedChild& write : plan.writes) ends.push_back(write_end(op, write));
    bool all_succeed = true, none_landed = true, landed = false, marked_for_sure = false;
    for (unsigned i = 0; i < ends.size(); ++i) {
      all_succeed = all_succeed && (ends[i] & kSucceeded);
      none_landed = none_landed && (ends[i] & kNotLanded);
      marked_for_sure = marked_for_sure || !(ends[i] & kNotLanded);
      if (ends[i] & kMayHaveLanded) landed = true;
      for (unsigned j = 0; j < ends.size(); ++j)
        if (i != j && (ends[i] & kSucceeded) && (ends[j] & kNotLanded)) landed = true;
    }
    Doubt result{false, false};
    if (all_succeed) result.clear = true;
    if (landed) result.held = true;
    if (none_landed) result = either(result, before);

    // A reset of cmd_clk or buf_clk also changes the epochs. It settles the mark of an
    // operation that had sent write data and leaves the others alone.
    if (op.cut_at && !ran_after(op, op.cut_at)) {
      bool sent = false;
      for (const auto& [key, serial] : op.matched)
        sent = sent || (key.first == kOpWrite && children.at(serial).arrival < op.cut_at);
      for (const PlannedChild& write : plan.writes)
        sent = sent || !op.matched.count({kOpWrite, write.chunk.member});
      if (sent) result.held = true;
      if (!marked_for_sure) result = either(result, before);
    }
    return result;
  }

  // Every child that appeared has finished, and either every planned child appeared or
  // the operation failed, so the operation can have ended.
  bool op_over(const Op& op) const {
    const PlannedOp* plan = single_plan(op);
    if (!plan) return false;
    bool failed = op.failure != Status::success;
    for (const auto& [key, serial] : op.matched) {
      const Child& child = children.at(serial);
      if (!child.done()) return false;
      failed = failed || child.open_at_loss || child.aborted || child.status != uint16_t(Status::success);
    }
    return failed || op.matched.size() == plan->reads.size() + plan->writes.size();
  }

  bool ran_after(const Op& op, uint64_t sequence) const {
    for (const auto& [key, serial] : op.matched)
      if (children.at(serial).arrival > sequence) return true;
    return false;
  }

  // Order of an operation among the writes of its stripe: the lock grants them in turn, so
  // the first DESC is enough. An operation with no DESC matters only if an epoch change cut it.
  uint64_t lock_order(const Op& op) const { return op.matched.empty() ? op.cut_at : op.first_arrival; }

  // Where the partial write's kind has shown the table, that fact replaces the prediction.
  bool revealed(const Command& cmd, const Op& op, Doubt& state) const {
    if (op.candidates.size() < 2 || !op.kind_decided) return false;
    const PlannedOp* plan = single_plan(op);
    if (!plan) return false;
    if (plan->kind == OpKind::rmw_write) state = kClear;
    else if (doubt_overflow.count(cmd.command.nsid)) return false;
    else state = kHeld;
    return true;
  }

  // The table for a stripe just before operation `stop`, or now when it is null.
  Doubt doubt_before(unsigned nsid, uint64_t stripe, const Op* stop) const {
    auto start = doubt_at_start.find({nsid, stripe});
    Doubt state = start == doubt_at_start.end() ? kClear : start->second;
    auto list = writers.find({nsid, stripe});
    if (list == writers.end()) return state;
    std::vector<std::pair<uint64_t, std::pair<int, int>>> order;
    for (auto [c, o] : list->second) {
      const Op& op = commands[c].ops[o];
      if (lock_order(op)) order.push_back({lock_order(op), {c, o}});
    }
    std::sort(order.begin(), order.end());
    uint64_t stop_order = !stop ? UINT64_MAX : stop->first_arrival ? stop->first_arrival : lock_order(*stop);
    for (const auto& [when, ref] : order) {
      const Command& cmd = commands[ref.first];
      const Op& op = cmd.ops[ref.second];
      if (&op == stop || when > stop_order) break;
      revealed(cmd, op, state);
      Doubt next{false, false};
      for (unsigned c = 0; c < op.candidates.size(); ++c)
        if (op.allowed[c]) next = either(next, after_op(op, op.candidates[c], state));
      state = next;
    }
    return state;
  }

  Doubt doubt_of(unsigned nsid, uint64_t stripe) const { return doubt_before(nsid, stripe, nullptr); }

  // A mark that must stay and finds the table full of other stripes marks the whole
  // virtual drive. Only a write that did not succeed can leave a mark.
  void note_overflow(unsigned nsid, uint64_t stripe) {
    if (doubt_overflow.count(nsid) || writers.size() <= kDoubtEntries) return;
    if (!doubt_of(nsid, stripe).held) return;
    unsigned others = 0;
    for (const auto& [key, list] : writers)
      if (key != std::make_pair(nsid, stripe) && doubt_of(key.first, key.second).held) ++others;
    if (others >= kDoubtEntries) doubt_overflow.insert(nsid);
  }

  std::string name(const Command& cmd) const {
    return format("CID %u (%s ns %u LBA %llu +%u)", cmd.command.cid,
                  cmd.command.opcode == kOpWrite ? "write" : "read", cmd.command.nsid,
                  (unsigned long long)cmd.command.slba, cmd.command.blocks());
  }

  // matching

  const PlannedChild* find_child(const PlannedOp& plan, const Descriptor& desc) const {
    const auto& list = desc.opcode == kOpWrite ? plan.writes : plan.reads;
    for (const PlannedChild& child : list)
      if (child.chunk.member == desc.member) return &child;
    return nullptr;
  }

  bool child_fits(const PlannedOp& plan, const Descriptor& desc) const {
    const PlannedChild* child = find_child(plan, desc);
    return child && child->chunk.lba == desc.lba && child->fua == desc.fua && child->opcode == desc.opcode;
  }

  // A candidate holds when every matched child is in it and every write of a block that
  // the candidate also reads reached the bridge after that read had run there.
  bool candidate_holds(const Op& op, const PlannedOp& plan, std::string* why) const {
    for (const auto& [key, serial] : op.matched) {
      const Child& child = children.at(serial);
      if (!child_fits(plan, child.desc)) {
        if (why) *why = format("member %u %s not a child of the %s", child.desc.member,
                               child.desc.opcode == kOpWrite ? "write" : "read", op_kind_name(plan.kind));
        return false;
      }
    }
    if (plan.kind == OpKind::read || plan.kind == OpKind::full_write) return true;

    for (const auto& [key, serial] : op.matched) {
      const Child& child = children.at(serial);
      if (child.desc.opcode != kOpWrite) continue;
      if (!find_child(plan, Descriptor{kOpRead, child.desc.member})) continue;
      auto read = op.matched.find({kOpRead, child.desc.member});
      bool ran = read != op.matched.end() && children.at(read->second).executed &&
                 children.at(read->second).executed_at < child.arrival;
      if (!ran) {
        if (why) *why = format("write to member %u left before the read of that block ran", child.desc.member);
        return false;
      }
    }
    return true;
  }

  // Try the DESC against one operation of a command without changing it. `taken` holds
  // children already given to pending DESCs of the same trial.
  using Taken = std::set<std::tuple<unsigned, uint8_t, uint8_t>>;
  int op_for(const Command& cmd, const Descriptor& desc, const Taken* taken = nullptr) const {
    for (unsigned i = 0; i < cmd.ops.size(); ++i) {
      const Op& op = cmd.ops[i];
      if (uint32_t(op.stripe) != desc.stripe) continue;
      if (op.matched.count({desc.opcode, desc.member})) continue;
      if (taken && taken->count({i, desc.opcode, desc.member})) continue;
      for (unsigned c = 0; c < op.candidates.size(); ++c)
        if (op.allowed[c] && child_fits(op.candidates[c], desc)) return int(i);
    }
    return -1;
  }

  bool command_takes(const Command& cmd, const std::vector<uint64_t>& serials) const {
    if (cmd.completed || cmd.reject != Status::success) return false;
    Taken taken;
    for (uint64_t serial : serials) {
      const Descriptor& desc = children.at(serial).desc;
      int index = op_for(cmd, desc, &taken);
      if (index < 0) return false;
      taken.insert({unsigned(index), desc.opcode, desc.member});
    }
    return true;
  }

  void decide_kind(int command_index, Op& op) {
    if (op.kind_decided) return;
    op.kind_decided = true;
    if (op.candidates.size() < 2) return;
    unsigned nsid = commands[command_index].command.nsid;
    Doubt state = doubt_before(nsid, op.stripe, &op);
    bool overflow = doubt_overflow.count(nsid) != 0;
    op.allowed[0] = state.clear && !overflow;  // read-modify-write
    op.allowed[1] = state.held || overflow;    // reconstruct-write
  }

  void attach(int command_index, uint64_t serial) {
    Command& cmd = commands[command_index];
    Child& child = children.at(serial);
    const Descriptor& desc = child.desc;
    int index = op_for(cmd, desc);
    if (index < 0) {
      error(format("DESC serial %llu (member %u %s LBA %llu stripe %u parent %u) is not a child of %s",
                   (unsigned long long)serial, desc.member, desc.opcode == kOpWrite ? "write" : "read",
                   (unsigned long long)desc.lba, desc.stripe, desc.parent, name(cmd).c_str()));
      return;
    }
    ++checks;
    Op& op = cmd.ops[index];
    bool first_of_op = op.matched.empty();
    if (first_of_op) op.first_arrival = child.arrival;
    decide_kind(command_index, op);
    op.matched[{desc.opcode, desc.member}] = serial;
    child.command = command_index;
    child.op = index;

    if (op.stripe_op < 0) op.stripe_op = desc.stripe_op;
    check(op.stripe_op == desc.stripe_op,
          format("%s stripe %llu: children carry stripe operations %d and %u", name(cmd).c_str(),
                 (unsigned long long)op.stripe, op.stripe_op, desc.stripe_op));

    if (op.write && first_of_op) {
      check_single_writer(command_index, index);
      StripeKey key{cmd.command.nsid, op.stripe};
      if (!consistent_before.count(key)) consistent_before[key] = consistent(key.first, key.second);
    }
    if (!cmd.first_desc_seen) {
      cmd.first_desc_seen = true;
      LatencySample sample;
      sample.cid = cmd.command.cid;
      sample.command_end_ps = cmd.last_sent_ps;
      sample.first_desc_ps = child.time_ps;
      sample.replayed = cmd.sends > 1;
      latencies.push_back(sample);
    }

    validate(command_index, index);
    if (child.landed) check_landing(serial);
  }

  void check_single_writer(int command_index, int op_index) {
    const Command& cmd = commands[command_index];
    const Op& mine = cmd.ops[op_index];
    for (auto [c, o] : writers[{cmd.command.nsid, mine.stripe}]) {
      {
        if (c == command_index && o == op_index) continue;
        const Op& other = commands[c].ops[o];
        if (other.matched.empty() || other.first_arrival > mine.first_arrival) continue;
        for (const auto& [key, serial] : other.matched) {
          const Child& child = children.at(serial);
          uint64_t end = child.done() ? child.completed_at : UINT64_MAX;
          if (child.arrival < mine.first_arrival && end > mine.first_arrival) {
            error(format("two writers on ns %u stripe %llu: %s started while %s still had member %u open",
                         cmd.command.nsid, (unsigned long long)mine.stripe, name(cmd).c_str(),
                         name(commands[c]).c_str(), child.desc.member));
            return;
          }
        }
      }
    }
    ++checks;
  }

  void validate(int command_index, int op_index) {
    Op& op = commands[command_index].ops[op_index];
    if (op.reported) return;
    std::string why;
    bool any = false;
    for (unsigned c = 0; c < op.candidates.size(); ++c) {
      if (!op.allowed[c]) continue;
      std::string reason;
      if (candidate_holds(op, op.candidates[c], &reason)) any = true;
      else op.allowed[c] = false, why = reason;
    }
    if (!any) {
      op.reported = true;
      error(format("%s stripe %llu: %s", name(commands[command_index]).c_str(),
                   (unsigned long long)op.stripe, why.c_str()));
    }
  }

  // The core frees a parent number when it sends the completion, which can be well before
  // the CPL reaches the host bridge. Once every child of a command has finished, its
  // number may already name the next command.
  bool parent_may_be_free(const Command& cmd) const {
    if (cmd.completed || cmd.host_lost) return true;
    for (const Op& op : cmd.ops)
      if (!op_over(op)) return false;
    return true;
  }

  void bind(int parent, int command_index, bool definite) {
    Binding& binding = bindings[parent];
    Command& cmd = commands[command_index];
    if (cmd.parent >= 0 && cmd.parent != parent) {
      error(format("%s carries parent %d and %d", name(cmd).c_str(), cmd.parent, parent));
      return;
    }
    binding.command = command_index;
    cmd.parent = parent;
    cmd.parent_definite = cmd.parent_definite || definite;
    std::vector<uint64_t> pending;
    pending.swap(binding.pending);
    for (uint64_t serial : pending) attach(command_index, serial);
  }

  void unbind(int parent) {
    Binding& binding = bindings[parent];
    if (binding.command >= 0 && commands[binding.command].parent == parent) commands[binding.command].parent = -1;
    binding.command = -1;
  }

  // Bind every parent number whose pending DESCs fit exactly one command.
  void resolve_pending() {
    bool progress = true;
    while (progress) {
      progress = false;
      for (unsigned p = 0; p < bindings.size(); ++p) {
        Binding& binding = bindings[p];
        if (binding.command >= 0 || binding.pending.empty()) continue;
        std::vector<int> fits, open_fits;
        for (int index : live) {
          const Command& cmd = commands[index];
          if (cmd.completed || cmd.parent >= 0 || !command_takes(cmd, binding.pending)) continue;
          fits.push_back(index);
          if (!cmd.host_lost) open_fits.push_back(index);
        }
        if (fits.size() > 1 && open_fits.size() == 1) fits = open_fits;
        if (fits.empty()) {
          for (uint64_t serial : binding.pending) {
            const Descriptor& desc = children.at(serial).desc;
            error(format("DESC serial %llu (parent %u member %u %s LBA %llu stripe %u) fits no open command",
                         (unsigned long long)serial, desc.parent, desc.member,
                         desc.opcode == kOpWrite ? "write" : "read", (unsigned long long)desc.lba, desc.stripe));
          }
          binding.pending.clear();
        } else if (fits.size() == 1) {
          bind(int(p), fits[0], false);
          progress = true;
        }
      }
    }
  }

  // landed writes

  std::vector<Block> host_blocks(const Command& cmd, const PlannedOp& plan) const {
    std::vector<Block> blocks;
    for (unsigned i = 0; i < plan.chunk_count; ++i) {
      unsigned index = plan.first_block + i;
      blocks.push_back(index < cmd.data.size() ? cmd.data[index] : Block{});
    }
    return blocks;
  }

  // Images of a candidate's writes, or false while one of its reads has not run.
  bool images(const Command& cmd, const Op& op, const PlannedOp& plan, std::vector<Block>& out) const {
    std::vector<Block> old;
    for (const PlannedChild& read : plan.reads) {
      auto found = op.matched.find({kOpRead, read.chunk.member});
      if (found == op.matched.end()) return false;
      const Child& child = children.at(found->second);
      if (!child.executed || !child.read_data) return false;
      old.push_back(*child.read_data);
    }
    out = write_images(table[cmd.command.nsid - 1], plan, host_blocks(cmd, plan), old);
    return true;
  }

  void check_landing(uint64_t serial) {
    Child& child = children.at(serial);
    if (child.landing_checked || child.command < 0 || !child.landed) return;
    child.landing_checked = true;
    const Command& cmd = commands[child.command];
    const Op& op = cmd.ops[child.op];
    bool matched = false, computable = false;
    for (unsigned c = 0; c < op.candidates.size(); ++c) {
      if (!op.allowed[c]) continue;
      const PlannedOp& plan = op.candidates[c];
      std::vector<Block> expected;
      if (!images(cmd, op, plan, expected)) {
        // a data chunk needs no read, so its image is the host block
        const PlannedChild* planned = find_child(plan, child.desc);
        if (planned && planned->chunk.role == ChunkRole::data &&
            planned->chunk.index >= plan.first_chunk && planned->chunk.index < plan.first_chunk + plan.chunk_count) {
          computable = true;
          if (cmd.data.size() > plan.first_block + planned->chunk.index - plan.first_chunk &&
              cmd.data[plan.first_block + planned->chunk.index - plan.first_chunk] == *child.landed_data)
            matched = true;
        }
        continue;
      }
      computable = true;
      for (unsigned w = 0; w < plan.writes.size(); ++w)
        if (plan.writes[w].chunk.member == child.desc.member && expected[w] == *child.landed_data) matched = true;
    }
    ++checks;
    if (!computable)
      error(format("%s stripe %llu: write to member %u LBA %llu landed before the reads it depends on ran",
                   name(cmd).c_str(), (unsigned long long)op.stripe, child.desc.member,
                   (unsigned long long)child.desc.lba));
    else if (!matched)
      error(format("%s stripe %llu: data written to member %u LBA %llu differs from the prediction",
                   name(cmd).c_str(), (unsigned long long)op.stripe, child.desc.member,
                   (unsigned long long)child.desc.lba));
  }

  void note_whole_write(int command_index, int op_index) {
    Command& cmd = commands[command_index];
    Op& op = cmd.ops[op_index];
    if (!op.write) return;
    for (unsigned c = 0; c < op.candidates.size(); ++c) {
      if (!op.allowed[c] || op.candidates[c].kind == OpKind::rmw_write) continue;
      for (const PlannedChild& write : op.candidates[c].writes) {
        auto found = op.matched.find({kOpWrite, write.chunk.member});
        if (found == op.matched.end() || !children.at(found->second).landed) return;
      }
      consistent_before[{cmd.command.nsid, op.stripe}] = true;
      return;
    }
  }

  // Statuses a command may complete with, from its children and its failures.
  std::set<Status> allowed_statuses(const Command& cmd, std::vector<std::string>& problems) const {
    if (cmd.reject != Status::success) {
      std::set<Status> allowed{cmd.reject};
      return allowed;
    }
    std::vector<Status> definite;
    std::vector<std::pair<Status, Status>> choices;
    bool any_child = false;
    for (const Op& op : cmd.ops) any_child = any_child || !op.matched.empty();
    // a command that arrived while the link was down completes at once
    if (cmd.window && !any_child) return {Status::not_ready};
    for (const Op& op : cmd.ops) {
      if (op.failure != Status::success) definite.push_back(op.failure);
      bool failed = op.failure != Status::success;
      for (const auto& [key, serial] : op.matched) {
        any_child = true;
        const Child& child = children.at(serial);
        Status status = static_cast<Status>(child.status);
        if (child.open_at_loss || child.dropped) {
          definite.push_back(Status::not_ready);
          failed = true;
        } else if (child.completed && (child.acknowledged || !child.unacknowledged_at_loss)) {
          // A read's data can still wait in the receive buffer behind its DCPL, and a loss
          // drops it, so a read of a command live at a loss may also end with not ready.
          if (cmd.link_affected && child.desc.opcode == kOpRead) choices.push_back({status, Status::not_ready});
          else definite.push_back(status);
        } else if (child.completed) {
          choices.push_back({status, Status::not_ready});
          failed = true;
        } else {
          problems.push_back(format("completed before its child on member %u stripe %llu", child.desc.member,
                                    (unsigned long long)op.stripe));
        }
        if (child.completed && status != Status::success) failed = true;
      }

      // missing children are allowed only when the operation failed
      const PlannedOp* plan = nullptr;
      for (unsigned c = 0; c < op.candidates.size(); ++c)
        if (op.allowed[c]) plan = &op.candidates[c];
      size_t planned = plan ? plan->reads.size() + plan->writes.size() : 0;
      if (op.matched.size() < planned) {
        if (cmd.link_affected) definite.push_back(Status::not_ready);
        else if (!failed)
          problems.push_back(format("stripe %llu has %zu of %zu children", (unsigned long long)op.stripe,
                                    op.matched.size(), planned));
      }
    }

    std::set<Status> allowed{worst_of(definite)};
    for (auto [one, other] : choices) {
      std::set<Status> next;
      for (Status status : allowed) next.insert(worse(status, one)), next.insert(worse(status, other));
      allowed.swap(next);
    }
    return allowed;
  }

  void check_first_flags(const Command& cmd) {
    if (cmd.link_affected || cmd.ops.empty()) return;
    unsigned flags = 0;
    bool placed = true;
    for (unsigned o = 0; o < cmd.ops.size(); ++o)
      for (const auto& [key, serial] : cmd.ops[o].matched) {
        const Child& child = children.at(serial);
        if (!child.desc.first) continue;
        ++flags;
        const Op& op = cmd.ops[o];
        bool first_phase = false;
        for (unsigned c = 0; c < op.candidates.size(); ++c) {
          if (!op.allowed[c]) continue;
          // a reconstruct-write queues its writes with its reads when it is set up
          const PlannedOp& plan = op.candidates[c];
          bool read_phase = !plan.reads.empty();
          first_phase = first_phase || plan.kind == OpKind::reconstruct_write ||
                        (read_phase ? child.desc.opcode == kOpRead : child.desc.opcode == kOpWrite);
        }
        if (o != 0 || !first_phase) placed = false;
      }
    if (cmd.ops[0].matched.empty()) return;
    check(flags == 1, format("%s has %u children flagged first", name(cmd).c_str(), flags));
    check(placed, format("%s flags a child first that is not in the first phase of its first stripe",
                         name(cmd).c_str()));
  }

  void check_read_data(const Command& cmd, const Completion& completion) {
    for (const Op& op : cmd.ops) {
      const PlannedOp& plan = op.candidates[0];
      for (unsigned i = 0; i < plan.chunk_count; ++i) {
        unsigned block = plan.first_block + i;
        auto found = op.matched.find({kOpRead, plan.reads[i].chunk.member});
        if (found == op.matched.end()) continue;
        const Child& child = children.at(found->second);
        if (!child.read_data) continue;
        bool seen = block < completion.block_seen.size() && completion.block_seen[block];
        check(seen, format("%s block %u: no read data reached the host", name(cmd).c_str(), block));
        if (seen)
          check(block < completion.read_data.size() && completion.read_data[block] == *child.read_data,
                format("%s block %u: read data differs from what member %u returned", name(cmd).c_str(), block,
                       child.desc.member));
      }
    }
  }
};

Model::Model(const ModelOptions& options) : state_(std::make_unique<State>()) { state_->options = options; }
Model::~Model() = default;

void Model::set_drive(unsigned nsid, const VirtualDrive& drive) {
  if (nsid >= 1 && nsid <= kVirtualDrives) state_->table[nsid - 1] = drive;
}
const VirtualDrive& Model::drive(unsigned nsid) const { return state_->table.at(nsid - 1); }
const DriveTable& Model::table() const { return state_->table; }

void Model::set_member_present(unsigned member, bool present) {
  uint8_t bit = uint8_t(1u << (member & 7));
  state_->conditions.members_present = present ? (state_->conditions.members_present | bit)
                                               : (state_->conditions.members_present & ~bit);
}
void Model::set_drive_link_up(bool up) { state_->conditions.drive_link_up = up; }

Block Model::block(unsigned member, uint64_t lba) const { return state_->content(member, lba); }
void Model::preload(unsigned member, uint64_t lba, const Block& data) { state_->contents[{member, lba}] = data; }

StripeImage Model::stripe_image(unsigned nsid, uint64_t stripe) const {
  const VirtualDrive& drive = this->drive(nsid);
  StripeImage image;
  for (const ChunkPlace& chunk : stripe_chunks(drive, stripe)) {
    Block data = state_->content(chunk.member, chunk.lba);
    if (chunk.role == ChunkRole::data) image.data.push_back(data);
    else if (chunk.role == ChunkRole::p) image.p = data;
    else image.q = data;
  }
  return image;
}

StripeImage Model::expected_parity(unsigned nsid, uint64_t stripe) const {
  StripeImage image = stripe_image(nsid, stripe);
  std::vector<const Block*> sources;
  for (const Block& chunk : image.data) sources.push_back(&chunk);
  bool raid6 = drive(nsid).level == Level::raid6;
  compute_parity(sources, image.p, raid6 ? &image.q : nullptr);
  return image;
}

bool Model::stripe_consistent(unsigned nsid, uint64_t stripe) const { return state_->consistent(nsid, stripe); }

bool Model::in_doubt(unsigned nsid, uint64_t stripe) const { return state_->doubt_of(nsid, stripe).held; }
void Model::mark_in_doubt(unsigned nsid, uint64_t stripe) { state_->doubt_at_start[{nsid, stripe}] = kHeld; }

void Model::expect_op_failure(uint16_t cid, uint64_t stripe, Status status) {
  State& s = *state_;
  auto open = s.open_by_cid.find(cid);
  if (open != s.open_by_cid.end())
    for (State::Op& op : s.commands[open->second].ops)
      if (op.stripe == stripe) {
        op.failure = worse(op.failure, status);
        return;
      }
  s.failures_ahead[{cid, stripe}] = status;
}

// host side

void Model::command_queued(const HostCommand& command, const std::vector<Block>& data) {
  State& s = *state_;
  if (s.open_by_cid.count(command.cid)) {
    s.error(format("CID %u queued while still open", command.cid));
    return;
  }
  State::Command cmd;
  cmd.command = command;
  cmd.data = data;
  cmd.window = s.link_window;
  cmd.reject = check_command(s.table, command, s.conditions);
  if (cmd.reject == Status::success) {
    for (const PlannedOp& plan : plan_command(s.table, command, nullptr, s.options)) {
      State::Op op;
      op.stripe = plan.stripe;
      op.write = command.opcode == kOpWrite;
      op.candidates.push_back(plan);
      if (plan.kind == OpKind::rmw_write) {
        PlannedOp rebuild = plan_op(s.table[command.nsid - 1], true, plan.stripe, plan.first_chunk,
                                    plan.chunk_count, command.fua, true, s.options);
        rebuild.first_block = plan.first_block;
        op.candidates.push_back(rebuild);
      }
      op.allowed.assign(op.candidates.size(), true);
      auto ahead = s.failures_ahead.find({command.cid, plan.stripe});
      if (ahead != s.failures_ahead.end()) {
        op.failure = ahead->second;
        s.failures_ahead.erase(ahead);
      }
      if (op.write) {
        s.written_stripes.insert({command.nsid, plan.stripe});
        s.writers[{command.nsid, plan.stripe}].push_back({int(s.commands.size()), int(cmd.ops.size())});
      }
      cmd.ops.push_back(op);
    }
  }
  s.commands.push_back(cmd);
  s.open_by_cid[command.cid] = int(s.commands.size() - 1);
  s.live.insert(int(s.commands.size() - 1));
}

void Model::command_frame_sent(uint16_t cid, uint64_t time_ps, bool /*replay*/) {
  State& s = *state_;
  auto open = s.open_by_cid.find(cid);
  if (open == s.open_by_cid.end()) return;
  State::Command& cmd = s.commands[open->second];
  if (cmd.first_desc_seen) return;
  cmd.last_sent_ps = time_ps;
  ++cmd.sends;
}

void Model::write_requested(uint16_t cid, unsigned parent, unsigned block, uint64_t /*time_ps*/) {
  State& s = *state_;
  auto open = s.open_by_cid.find(cid);
  if (open == s.open_by_cid.end()) {
    s.error(format("WREQ for CID %u, which is not open", cid));
    return;
  }
  State::Command& cmd = s.commands[open->second];
  s.check(cmd.command.opcode == kOpWrite && block < cmd.command.blocks() && cmd.reject == Status::success,
          format("WREQ block %u for %s", block, s.name(cmd).c_str()));
  State::Binding& binding = s.bindings[parent & 63];
  if (binding.command == open->second) {
    cmd.parent_definite = true;
    return;
  }
  if (binding.command >= 0) {
    State::Command& other = s.commands[binding.command];
    if (other.parent_definite && !s.parent_may_be_free(other))
      s.error(format("parent %u names both %s and %s", parent, s.name(other).c_str(), s.name(cmd).c_str()));
    binding.command = -1;
  }
  s.bind(parent & 63, open->second, true);
  s.resolve_pending();
}

void Model::command_completed(const Completion& completion) {
  State& s = *state_;
  auto open = s.open_by_cid.find(completion.cid);
  if (open == s.open_by_cid.end()) {
    s.error(format("CPL for CID %u, which is not open", completion.cid));
    return;
  }
  int index = open->second;
  State::Command& cmd = s.commands[index];
  unsigned parent = completion.parent & 63;
  if (cmd.reject == Status::success && cmd.parent != int(parent)) {
    if (s.bindings[parent].command != index) {
      if (s.bindings[parent].command >= 0) s.unbind(parent);
      if (cmd.parent >= 0 && cmd.parent != int(parent))
        s.error(format("%s completed on parent %u but its children carried parent %d", s.name(cmd).c_str(), parent,
                       cmd.parent));
      else
        s.bind(int(parent), index, true);
    }
    s.resolve_pending();
  }

  std::vector<std::string> problems;
  std::set<Status> allowed = s.allowed_statuses(cmd, problems);
  for (const std::string& problem : problems) s.error(s.name(cmd) + " " + problem);
  Status got = static_cast<Status>(completion.status);
  std::string list;
  for (Status status : allowed) list += std::string(list.empty() ? "" : " or ") + status_name(status);
  s.check(allowed.count(got) != 0, format("%s completed with %s, expected %s", s.name(cmd).c_str(),
                                          status_text(completion.status).c_str(), list.c_str()));

  if (cmd.command.opcode == kOpRead && got == Status::success) s.check_read_data(cmd, completion);
  s.check_first_flags(cmd);

  if (cmd.command.opcode == kOpWrite && got != Status::success)
    for (const State::Op& op : cmd.ops) s.note_overflow(cmd.command.nsid, op.stripe);

  cmd.completed = true;
  ++s.completed;
  s.open_by_cid.erase(open);
  s.live.erase(index);

  // keep the data of the children only while one of them may still land
  bool all_done = true;
  for (const State::Op& op : cmd.ops)
    for (const auto& [key, serial] : op.matched) all_done = all_done && s.children.at(serial).done();
  if (all_done)
    for (const State::Op& op : cmd.ops)
      for (const auto& [key, serial] : op.matched) {
        s.children.at(serial).read_data.reset();
        s.children.at(serial).landed_data.reset();
      }
  if (cmd.parent >= 0 && s.bindings[cmd.parent].command == index) s.unbind(cmd.parent);
}

void Model::host_reset(uint8_t /*new_epoch*/, uint64_t /*time_ps*/) {
  State& s = *state_;
  for (auto& [cid, index] : s.open_by_cid) s.commands[index].host_lost = true;
  s.open_by_cid.clear();
}

// drive side

void Model::descriptor(uint64_t serial, const Descriptor& desc, uint64_t time_ps) {
  State& s = *state_;
  State::Child& child = s.children[serial];
  child.desc = desc;
  child.time_ps = time_ps;
  child.arrival = ++s.sequence;
  s.check(desc.namespace_id == 1 && desc.blocks == 0 && (desc.opcode == kOpRead || desc.opcode == kOpWrite),
          format("DESC serial %llu: namespace %u, blocks %u, opcode 0x%02x", (unsigned long long)serial,
                 desc.namespace_id, desc.blocks, desc.opcode));

  if (s.link_window && s.quiesced) s.link_window = false;
  State::Binding& binding = s.bindings[desc.parent & 63];
  if (binding.command >= 0) {
    State::Command& cmd = s.commands[binding.command];
    if (s.op_for(cmd, desc) >= 0 || !s.parent_may_be_free(cmd)) {
      s.attach(binding.command, serial);
      return;
    }
    // the old command keeps its number until its CPL arrives
    binding.command = -1;
  }
  binding.pending.push_back(serial);
  s.resolve_pending();
}

void Model::read_executed(uint64_t serial, uint16_t status, const Block& data) {
  State& s = *state_;
  auto found = s.children.find(serial);
  if (found == s.children.end()) return;
  State::Child& child = found->second;
  child.executed = true;
  child.executed_at = ++s.sequence;
  child.read_status = status;
  if (status == uint16_t(Status::success)) child.read_data = std::make_shared<Block>(data);
}

void Model::write_landed(uint64_t serial, const Block& data, uint64_t /*time_ps*/) {
  State& s = *state_;
  auto found = s.children.find(serial);
  if (found == s.children.end()) {
    s.error(format("write serial %llu landed without a DESC", (unsigned long long)serial));
    return;
  }
  State::Child& child = found->second;
  child.landed = true;
  child.landed_data = std::make_shared<Block>(data);
  s.contents[{child.desc.member, child.desc.lba}] = data;
  s.check_landing(serial);
}

void Model::child_completed(uint64_t serial, uint16_t status, bool aborted) {
  State& s = *state_;
  auto found = s.children.find(serial);
  if (found == s.children.end()) return;
  State::Child& child = found->second;
  s.check(!child.completed, format("child serial %llu completed twice", (unsigned long long)serial));
  child.completed = true;
  child.completed_at = ++s.sequence;
  child.status = status;
  child.aborted = aborted;
  if (child.command >= 0) s.note_whole_write(child.command, child.op);
}

void Model::completion_acknowledged(uint64_t serial) {
  auto found = state_->children.find(serial);
  if (found != state_->children.end()) found->second.acknowledged = true;
}

void Model::child_dropped(uint64_t serial) {
  State& s = *state_;
  auto found = s.children.find(serial);
  if (found == s.children.end()) return;
  found->second.dropped = true;
  found->second.completed_at = ++s.sequence;
}

void Model::quiesce_reported(uint8_t /*epoch*/, uint64_t /*time_ps*/) { state_->quiesced = true; }

void Model::epoch_changed(uint8_t /*old_epoch*/, uint8_t /*new_epoch*/, uint64_t /*time_ps*/) {
  State& s = *state_;
  s.link_window = true;
  s.quiesced = false;
  uint64_t now = ++s.sequence;
  for (auto& [serial, child] : s.children) {
    if (!child.completed && !child.dropped) child.open_at_loss = true;
    else if (child.completed && !child.acknowledged) child.unacknowledged_at_loss = true;
  }
  for (int index : s.live) {
    State::Command& cmd = s.commands[index];
    cmd.link_affected = true;
    for (State::Op& op : cmd.ops)
      if (op.write && !op.cut_at && !s.op_over(op)) op.cut_at = now;
  }
}

// A bridge reset cuts every open child as a loss does, and leaves nothing to wait for.
void Model::bridge_reset(uint64_t time_ps) {
  epoch_changed(0, 0, time_ps);
  state_->quiesced = true;
}

void Model::finish() {
  State& s = *state_;
  s.resolve_pending();
  for (const auto& [cid, index] : s.open_by_cid)
    s.error(format("%s never completed", s.name(s.commands[index]).c_str()));
  for (const auto& binding : s.bindings)
    for (uint64_t serial : binding.pending)
      s.error(format("DESC serial %llu was never tied to a command", (unsigned long long)serial));
  for (const auto& [serial, child] : s.children)
    if (!child.done() && !child.open_at_loss)
      s.error(format("child serial %llu on member %u never completed", (unsigned long long)serial, child.desc.member));
  // A stripe that held parity that did not match its data before our first write to it
  // (fresh media) is left out until a whole-stripe write has made it consistent.
  for (const auto& [nsid, stripe] : s.written_stripes) {
    if (!(s.doubt_of(nsid, stripe) == kClear)) continue;
    auto baseline = s.consistent_before.find({nsid, stripe});
    if (baseline == s.consistent_before.end() || !baseline->second) continue;
    s.check(stripe_consistent(nsid, stripe),
            format("ns %u stripe %llu: P or Q does not match its data chunks", nsid, (unsigned long long)stripe));
  }
}

const std::vector<std::string>& Model::errors() const { return state_->errors; }
uint64_t Model::checks() const { return state_->checks; }
uint64_t Model::commands_completed() const { return state_->completed; }
uint64_t Model::commands_open() const { return state_->open_by_cid.size(); }
const std::vector<LatencySample>& Model::latencies() const { return state_->latencies; }

std::string Model::summary() const {
  std::ostringstream text;
  text << "model: " << state_->commands.size() << " commands, " << state_->completed << " completed, "
       << state_->children.size() << " children, " << state_->checks << " checks, " << state_->errors.size()
       << " errors";
  return text.str();
}

}  // namespace hba
