// Bit-exact reference model of the initiator: mapping, child sets, parity and status
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "hba/common.hpp"
#include "hba/events.hpp"

namespace hba {

// GF(2^8) with polynomial 0x11D and g = 2
uint8_t gf_mul(uint8_t a, uint8_t b);
uint8_t gf_pow2(unsigned exponent);  // g^exponent

// P and Q of data chunks 0 to data.size()-1 (q may be null for RAID 5).
void compute_parity(const std::vector<const Block*>& data, Block& p, Block* q);

// Virtual drive table entry
enum class Level : uint8_t { raid5 = 0, raid6 = 1 };

struct VirtualDrive {
  bool enable = false;
  Level level = Level::raid6;
  unsigned members = 0;                 // n
  std::array<uint8_t, kMembers> map{};  // drive link member of set position k
  uint32_t base = 0;
  uint32_t stripes = 0;

  unsigned data_chunks() const;  // d
  unsigned parity_chunks() const { return level == Level::raid6 ? 2u : 1u; }
  uint64_t capacity() const;     // blocks
  bool valid() const;            // n within range for the level, map entries distinct
};

// Placement
enum class ChunkRole : uint8_t { data, p, q };

struct ChunkPlace {
  ChunkRole role = ChunkRole::data;
  unsigned index = 0;     // data chunk j (zero for P and Q)
  unsigned position = 0;  // set position
  uint8_t member = 0;     // drive link member
  uint64_t lba = 0;       // member LBA
};

ChunkPlace place_chunk(const VirtualDrive& drive, uint64_t stripe, ChunkRole role, unsigned index = 0);
std::vector<ChunkPlace> stripe_chunks(const VirtualDrive& drive, uint64_t stripe);  // data 0..d-1, P, Q

// Stripe operations
enum class OpKind : uint8_t { read, full_write, rmw_write, reconstruct_write };
const char* op_kind_name(OpKind kind);

struct PlannedChild {
  uint8_t opcode = kOpRead;
  ChunkPlace chunk;
  bool fua = false;
};

struct PlannedOp {
  uint64_t stripe = 0;
  OpKind kind = OpKind::read;
  unsigned first_chunk = 0;  // data chunk index of the first block the command touches here
  unsigned chunk_count = 0;  // k
  uint32_t first_block = 0;  // offset of that block within the command
  std::vector<PlannedChild> reads;   // first phase (empty for a full-stripe write)
  std::vector<PlannedChild> writes;  // second phase (empty for a read)
};

// Choices the specification leaves open. The defaults are the readings in the reference
// model document.
struct PlanOptions {
  bool fua_on_prereads = true;  // reads of a read-modify-write carry the parent's FUA
};

// Front-end conditions at the time a command arrives.
struct Conditions {
  bool drive_link_up = true;
  uint8_t members_present = 0xFF;
};

using DriveTable = std::array<VirtualDrive, kVirtualDrives>;  // index nsid - 1

// Status of a command the front end rejects, or success when it goes on to children.
Status check_command(const DriveTable& table, const HostCommand& command, const Conditions& conditions);

// The stripe operation for `count` data chunks from `first_chunk` of one stripe.
PlannedOp plan_op(const VirtualDrive& drive, bool write, uint64_t stripe, unsigned first_chunk,
                  unsigned count, bool fua, bool in_doubt, const PlanOptions& options = {});

// Stripe operations of a command in walk order (empty when check_command rejects it).
std::vector<PlannedOp> plan_command(const DriveTable& table, const HostCommand& command,
                                    const std::function<bool(uint64_t stripe)>& in_doubt,
                                    const PlanOptions& options = {});

// Contents the write children of an operation carry, in the order of op.writes. `host`
// holds the op's k new data chunks and `old` the data its reads returned, in the order of
// op.reads. A read-modify-write folds the old chunks into the old P and Q exactly as the
// parity lanes do, so an inconsistent stripe stays inconsistent.
std::vector<Block> write_images(const VirtualDrive& drive, const PlannedOp& op,
                                const std::vector<Block>& host, const std::vector<Block>& old);

// Status of a parent from its children and op failures, as the worst of them.
Status worst_of(const std::vector<Status>& statuses);

// Stripe contents as the model holds them.
struct StripeImage {
  std::vector<Block> data;
  Block p{};
  Block q{};  // zero for RAID 5
};

struct ModelOptions : PlanOptions {
  bool stop_on_first_error = false;
};

// One command's command-to-first-descriptor measurement.
struct LatencySample {
  uint16_t cid = 0;
  uint64_t command_end_ps = 0;  // last nibble of the last CMD frame sent before the first DESC
  uint64_t first_desc_ps = 0;   // first nibble of the parent's first DESC at the drive bridge
  bool replayed = false;        // the CMD frame was sent more than once
};

// The stateful model. It is driven by the bridge events in the order they happen and
// checks every descriptor, landed write, read data block and completion as it goes.
// Reads are unordered against writes, so read data is checked against what the drive
// bridge returned and that against the member contents at that moment.
class Model : public HostObserver, public DriveObserver {
 public:
  explicit Model(const ModelOptions& options = {});
  ~Model() override;
  Model(const Model&) = delete;
  Model& operator=(const Model&) = delete;

  // configuration
  void set_drive(unsigned nsid, const VirtualDrive& drive);
  const VirtualDrive& drive(unsigned nsid) const;
  const DriveTable& table() const;
  void set_member_present(unsigned member, bool present);
  void set_drive_link_up(bool up);  // as the core sees it, for commands arriving now

  // member contents
  Block block(unsigned member, uint64_t lba) const;
  void preload(unsigned member, uint64_t lba, const Block& data);
  StripeImage stripe_image(unsigned nsid, uint64_t stripe) const;
  StripeImage expected_parity(unsigned nsid, uint64_t stripe) const;  // P and Q recomputed from the data
  bool stripe_consistent(unsigned nsid, uint64_t stripe) const;
  bool in_doubt(unsigned nsid, uint64_t stripe) const;
  void mark_in_doubt(unsigned nsid, uint64_t stripe);

  // Faults the bridges cannot see: a stripe operation of a command fails inside the core
  // (double-bit error, host data lost, core reset) with this status.
  void expect_op_failure(uint16_t cid, uint64_t stripe, Status status);

  // HostObserver
  void command_queued(const HostCommand& command, const std::vector<Block>& data) override;
  void command_frame_sent(uint16_t cid, uint64_t time_ps, bool replay) override;
  void write_requested(uint16_t cid, unsigned parent, unsigned block, uint64_t time_ps) override;
  void command_completed(const Completion& completion) override;
  void host_reset(uint8_t new_epoch, uint64_t time_ps) override;

  // DriveObserver
  void descriptor(uint64_t serial, const Descriptor& desc, uint64_t time_ps) override;
  void read_executed(uint64_t serial, uint16_t status, const Block& data) override;
  void write_landed(uint64_t serial, const Block& data, uint64_t time_ps) override;
  void child_completed(uint64_t serial, uint16_t status, bool aborted) override;
  void completion_acknowledged(uint64_t serial) override;
  void child_dropped(uint64_t serial) override;
  void epoch_changed(uint8_t old_epoch, uint8_t new_epoch, uint64_t time_ps) override;
  void quiesce_reported(uint8_t epoch, uint64_t time_ps) override;
  void bridge_reset(uint64_t time_ps) override;

  // End of run: every command completed or was lost with the host link, no child open,
  // every written stripe's P and Q as predicted.
  void finish();

  // results
  const std::vector<std::string>& errors() const;
  uint64_t checks() const;
  uint64_t commands_completed() const;
  uint64_t commands_open() const;
  const std::vector<LatencySample>& latencies() const;
  std::string summary() const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace hba
