// The real top level with the model's host and drive bridges and the reference model
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <optional>
#include <set>
#include <string>
#include <vector>

#include "bench.hpp"
#include "hba/environment.hpp"
#include "raid_check.hpp"

namespace tb {

// Functional scenarios use a short drive latency to keep runs short. The rate runs and the
// tests that need writes to wait at the bridge use the model's assumed 20 us.
constexpr uint64_t kAssumedDriveLatencyPs = 20'000'000;

// power-on hold of the bridges and members, shortened in the core bench's build
#ifdef TB_PERST_HOLD_CYCLES
constexpr double kPerstHoldNs = TB_PERST_HOLD_CYCLES * 20.0;
#else
constexpr double kPerstHoldNs = 100e6;
#endif

struct BenchOptions {
  uint64_t drive_latency_ps = 2'000'000;
  hba::InFlightPolicy in_flight = hba::InFlightPolicy::carry_out;
  unsigned drive_credit = 0;  // frames of credit per class from the drive bridge, 0 for the model's own
};

// Virtual drive table registers of the command front end, one 32-byte entry per drive.
struct VolumeRegisters {
  static constexpr uint16_t base = 0x200;
  static constexpr uint16_t stride = 0x20;
  static constexpr uint16_t control = 0x00;  // enable bit 0, level bit 1, members bits 7:4
  static constexpr uint16_t map = 0x04;      // 3 bits per set position
  static constexpr uint16_t first_lba = 0x08;
  static constexpr uint16_t stripes = 0x0C;
  static constexpr uint16_t capacity_low = 0x10;
  static constexpr uint16_t capacity_high = 0x14;
};

class CoreBench {
 public:
  static CoreBench& get();

  // configure time
  void attach(Env& env, const BenchOptions& options = {});
  hba::Environment& hba() { return *hba_; }
  hba::HostBridge& host() { return hba_->host; }
  hba::DriveBridge& drive() { return hba_->drive; }
  hba::Model& model() { return hba_->model; }

  // board reset released and both links up; start() also waits for the command path
  bool power_up(Env& env);
  bool start(Env& env);

  // virtual drives, programmed over the host link and told to the model and monitors
  bool add_volume(Env& env, unsigned nsid, bool raid6, unsigned members, std::array<uint8_t, 8> map, uint64_t base,
                  uint64_t stripes);
  const Geometry& geometry(unsigned nsid) const { return volumes_.at(nsid); }
  // Fresh media has parity that does not match its data, so stripes that will see
  // read-modify-writes get consistent P and Q first, on the drives and in the model.
  void prepare(unsigned nsid, uint64_t first_stripe, uint64_t count);

  // commands; the data of a write is random unless given
  uint16_t write(Env& env, unsigned nsid, uint64_t lba, unsigned blocks, bool fua = false);
  uint16_t write_data(Env& env, unsigned nsid, uint64_t lba, const std::vector<hba::Block>& data, bool fua = false);
  uint16_t read(Env& env, unsigned nsid, uint64_t lba, unsigned blocks);
  bool wait_done(Env& env, double timeout_ns, const std::string& what = "every command complete");
  size_t open() const { return outstanding_.size(); }
  void poll(Env& env) { collect(env); }
  // Commands the host bridge forgot at a new host link epoch never complete. Returns how
  // many the bench stops waiting for.
  size_t forget_lost(Env& env);

  // A register write that is not waited for, for writes whose answer may be lost.
  unsigned post_register_write(uint16_t address, uint32_t value) { return host().register_write(address, value); }
  unsigned post_register_read(uint16_t address) { return host().register_read(address); }
  std::vector<uint16_t> open_cids() const {
    std::vector<uint16_t> cids;
    for (const auto& [cid, pending] : outstanding_) cids.push_back(cid);
    return cids;
  }
  uint32_t read_register(Env& env, uint16_t address);

  // The next write command's operation on `stripe` fails inside the core (told to the model).
  void fail_next_write(uint64_t stripe, hba::Status status) { failures_ahead_.push_back({stripe, status}); }

  // Statuses other than success that a command may legitimately end with.
  void allow_status(uint16_t cid, hba::Status status) { allowed_[cid].insert(static_cast<uint16_t>(status)); }
  void expect_status(uint16_t cid, hba::Status status) { expected_[cid] = static_cast<uint16_t>(status); }
  uint16_t status_of(uint16_t cid) const;

  // end of test: the model's own checks, the bench's parity check of every written
  // stripe, the bridges' protocol checks and the monitors
  void finish(Env& env);
  void check_stripe(Env& env, unsigned nsid, uint64_t stripe);

  hba::Block random_block(Env& env);

  // rates over a window
  struct RateMark {
    double time_ns;
    double host_in, host_out, drive_in, drive_out;
  };
  RateMark mark(Env& env) const;
  static double megabytes_per_second(double bytes, double ns) { return ns > 0 ? bytes / ns * 1000.0 : 0; }

 private:
  struct Pending {
    uint16_t cid;
    bool write;
    unsigned nsid;
    uint64_t lba;
    std::vector<hba::Block> data;
    unsigned blocks;
    // for a read: what each block could hold when the read was sent, since a read may be
    // served before a write that completes ahead of it
    std::vector<std::vector<hba::Block>> possible;
  };
  void collect(Env& env);
  uint16_t next_cid();

  std::unique_ptr<hba::Environment> hba_;
  std::map<unsigned, Geometry> volumes_;
  std::map<uint16_t, Pending> outstanding_;
  std::map<uint16_t, uint16_t> finished_;
  std::map<uint16_t, std::set<uint16_t>> allowed_;
  std::map<uint16_t, uint16_t> expected_;
  // candidate contents of every block the bench wrote, while writes may race
  std::map<std::pair<unsigned, uint64_t>, std::vector<hba::Block>> candidates_;
  std::map<std::pair<unsigned, uint64_t>, unsigned> writers_open_;
  std::set<std::pair<unsigned, uint64_t>> contended_;  // two writes were open on the block at once
  // data of failed writes, which may still land (in doubt) until a write succeeds alone
  std::map<std::pair<unsigned, uint64_t>, std::vector<hba::Block>> unsettled_;
  std::set<std::pair<unsigned, uint64_t>> written_stripes_;
  std::set<std::pair<unsigned, uint64_t>> consistent_stripes_;
  uint16_t cid_ = 0;
  std::vector<std::pair<uint64_t, hba::Status>> failures_ahead_;
  std::optional<unsigned> status_request_;
};

// register addresses
namespace reg {
constexpr uint16_t kReset = 0x0008;           // management: bit per domain, bits 14:8 in reset
constexpr uint16_t kHostLink = 0x0100;        // link unit windows
constexpr uint16_t kDriveLink = 0x0140;
constexpr uint16_t kLinkReplays = 0x28;
constexpr uint16_t kLinkRetrains = 0x2C;
constexpr uint16_t kLinkLosses = 0x30;
constexpr uint16_t kCmdStatus = 0x0300;
constexpr uint16_t kCmdDoubt = 0x0310;
constexpr uint16_t kCmdDoubtFull = 0x0324;
constexpr uint16_t kCmdAborts = 0x0330;
constexpr uint16_t kCmdOpFailures = 0x033C;
constexpr uint16_t kDataInject = 0x0404;
constexpr uint16_t kDataEccUncorrected = 0x0460;  // plus 4 per bank
}  // namespace reg

enum class Domain : unsigned { host_rx = 0, drive_rx, host_tx, drive_tx, buf, cmd, mgmt };

// Namespace 1: RAID 6, 6+2 on every member. Namespace 2: RAID 5, 3+1 on members 4 to 7.
// The stripes the scenarios use are made consistent first.
bool standard_volumes(Env& env, CoreBench& bench);

// Sideband pins that a lone domain reset must leave alone. The status LEDs are left out,
// because the link LEDs go dark while mgmt is in reset.
bool same_sideband(const Pins& a, const Pins& b);

// Waits for `ns`, sampling the pins in every reference cycle (10 ns, half a mgmt_clk
// cycle), and returns the samples whose sideband differs from `expected`.
unsigned watch_sideband(Env& env, double ns, const Pins& expected);

// configure hook for scenarios on the core bench
std::function<void(Env&)> core_attach(BenchOptions options = {});

}  // namespace tb
