// Events the bridge models report to the reference model and to scenarios
#pragma once

#include <cstdint>
#include <vector>

#include "hba/common.hpp"

namespace hba {

// A command as the host bridge resolved it at its CPL.
struct Completion {
  uint16_t cid = 0;
  unsigned parent = 0;
  uint16_t status = 0;           // {SCT, SC}
  bool do_not_retry = false;
  std::vector<Block> read_data;  // one block per command block for a read, empty otherwise
  std::vector<bool> block_seen;  // per block, every RDATA frame of it arrived
  uint64_t time_ps = 0;
};

// Host bridge events. Every default does nothing, so an observer overrides what it needs.
class HostObserver {
 public:
  virtual ~HostObserver() = default;

  // The command and its write data were queued.
  virtual void command_queued(const HostCommand& /*command*/, const std::vector<Block>& /*data*/) {}

  // The last nibble of a CMD frame left the pins (again for every replay).
  virtual void command_frame_sent(uint16_t /*cid*/, uint64_t /*time_ps*/, bool /*replay*/) {}

  // A WREQ names the core's parent number for a command.
  virtual void write_requested(uint16_t /*cid*/, unsigned /*parent*/, unsigned /*block*/, uint64_t /*time_ps*/) {}

  virtual void command_completed(const Completion& /*completion*/) {}

  // The host bridge reset its own state at a new epoch. Open commands will not complete.
  virtual void host_reset(uint8_t /*new_epoch*/, uint64_t /*time_ps*/) {}
};

// Drive bridge events. A child is named by the serial number the bridge gives its DESC,
// so old and new epochs never alias.
class DriveObserver {
 public:
  virtual ~DriveObserver() = default;

  // A DESC of the current epoch arrived. The time is that of its first nibble at the pins.
  virtual void descriptor(uint64_t /*serial*/, const Descriptor& /*desc*/, uint64_t /*time_ps*/) {}

  // A read child ran on its member and returned this data (none when status is an error).
  virtual void read_executed(uint64_t /*serial*/, uint16_t /*status*/, const Block& /*data*/) {}

  // A write child's data reached the member.
  virtual void write_landed(uint64_t /*serial*/, const Block& /*data*/, uint64_t /*time_ps*/) {}

  // The DCPL of a child was queued.
  virtual void child_completed(uint64_t /*serial*/, uint16_t /*status*/, bool /*aborted*/) {}

  // The core acknowledged the frame carrying the DCPL of a child.
  virtual void completion_acknowledged(uint64_t /*serial*/) {}

  // An old-epoch child was given up without running (or without landing, for a write).
  virtual void child_dropped(uint64_t /*serial*/) {}

  // The bridge adopted a new epoch from the training blocks.
  virtual void epoch_changed(uint8_t /*old_epoch*/, uint8_t /*new_epoch*/, uint64_t /*time_ps*/) {}

  // A QREP for this epoch was queued.
  virtual void quiesce_reported(uint8_t /*epoch*/, uint64_t /*time_ps*/) {}

  // The bridge went into reset. Its open children follow as dropped, and nothing of an
  // earlier epoch runs after this, so no QREP will follow for them.
  virtual void bridge_reset(uint64_t /*time_ps*/) {}
};

}  // namespace hba
