// Bridge models on the bench's wires, bring-up and register access
#pragma once

#include <cstdint>
#include <optional>
#include <string>

#include "hba/bridges.hpp"
#include "tb_env.hpp"

namespace tb {

class HostEnd : public LinkEnd {
 public:
  explicit HostEnd(hba::HostBridge& bridge) : bridge_(bridge) {}
  uint32_t transmit(double pin_ps) override;
  void receive(uint32_t raw, double pin_ps) override;
  bool clock_on() const override { return bridge_.clock_running(); }

 private:
  hba::HostBridge& bridge_;
};

class DriveEnd : public LinkEnd {
 public:
  DriveEnd(hba::DriveBridge& bridge, bool follow_reset = false) : bridge_(bridge), follow_reset_(follow_reset) {}
  uint32_t transmit(double pin_ps) override;
  void receive(uint32_t raw, double pin_ps) override;
  bool clock_on() const override { return bridge_.clock_running(); }
  void reset_pin(bool asserted) override {
    if (follow_reset_) bridge_.set_reset(asserted);
  }

 private:
  hba::DriveBridge& bridge_;
  bool follow_reset_;
};

// Releases the board reset and waits until both links carry link words both ways.
bool bring_up(Env& env, double timeout_ns = 250000);
// Waits until both links carry link words both ways again.
bool wait_links_up(Env& env, double timeout_ns = 250000);

// Register access over the host link, waiting for the REGRSP.
struct RegisterResult {
  bool answered = false;
  bool error = false;
  uint32_t data = 0;
};
RegisterResult register_read(Env& env, hba::HostBridge& host, uint16_t address, double timeout_ns = 50000);
RegisterResult register_write(Env& env, hba::HostBridge& host, uint16_t address, uint32_t data,
                              double timeout_ns = 50000);

std::string hex(uint64_t value);

}  // namespace tb
