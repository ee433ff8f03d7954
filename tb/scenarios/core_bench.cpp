#include "core_bench.hpp"

#include <algorithm>
#include <cstdio>
#include <optional>

namespace tb {

namespace {
std::unique_ptr<CoreBench> bench;
}

CoreBench& CoreBench::get() {
  if (!bench) bench = std::make_unique<CoreBench>();
  return *bench;
}

std::function<void(Env&)> core_attach(BenchOptions options) {
  return [options](Env& env) { CoreBench::get().attach(env, options); };
}

void CoreBench::attach(Env& env, const BenchOptions& options) {
  hba::EnvironmentConfig config;
  config.seed = env.seed();
  config.drive.latency_ps = options.drive_latency_ps;
  if (options.drive_credit) config.drive.link.receive_buffer.fill(options.drive_credit);
  hba_ = std::make_unique<hba::Environment>(config);
  hba_->drive.set_in_flight_policy(options.in_flight);
  env.set_end(Link::host, std::make_unique<HostEnd>(hba_->host));
  // The netlist keeps the 100 ms power-on hold, so there the drive bridge ignores its
  // reset pin, as the host bridge always does.
  env.set_end(Link::drive, std::make_unique<DriveEnd>(hba_->drive, kPerstHoldNs < 1e6));
}

bool CoreBench::power_up(Env& env) {
  if (env.param("drive.power_up_qrep") != 0) drive().link().assume_epoch(0);
  return bring_up(env);
}

bool CoreBench::start(Env& env) {
  if (!power_up(env)) return false;
  bool released = env.pins().host_bridge_rst_n && env.pins().drive_bridge_rst_n;
  if (kPerstHoldNs < env.now_ns()) env.check(released, "bridge resets released after the power-on hold");
  else env.check(!env.pins().host_bridge_rst_n && !env.pins().drive_bridge_rst_n,
                 "bridge resets held during the power-on hold");

  // The drive bridge leaves reset with no epoch and sends no QREP, so the command path must
  // not wait for one. Scenarios start once STATUS shows nothing held.
  bool ready = env.wait_until(
      [&] {
        if (!status_request_) status_request_ = post_register_read(reg::kCmdStatus);
        std::optional<hba::RegisterResponse> response = host().take_register_response(*status_request_);
        if (!response) return false;
        status_request_.reset();
        return !response->error && (response->data & 0x1F) == 0x03;
      },
      100000, "command path ready after bring-up (STATUS 0x03)");
  status_request_.reset();
  return ready;
}

hba::Block CoreBench::random_block(Env& env) {
  hba::Block block;
  // every block carries some words equal to the idle word, which the links must pass
  for (size_t i = 0; i < block.size(); i += 4) {
    uint32_t word = static_cast<uint32_t>(env.random()());
    if (env.random()() % 64 == 0) word = 0x5A5A5A5A;
    for (int b = 0; b < 4; b++) block[i + b] = static_cast<uint8_t>(word >> (8 * b));
  }
  return block;
}

bool CoreBench::add_volume(Env& env, unsigned nsid, bool raid6, unsigned members, std::array<uint8_t, 8> map,
                           uint64_t base, uint64_t stripes) {
  Geometry g;
  g.raid6 = raid6;
  g.members = members;
  g.map = map;
  g.base = base;
  g.stripes = stripes;

  uint16_t entry = VolumeRegisters::base + VolumeRegisters::stride * (nsid - 1);
  uint32_t map_bits = 0;
  for (unsigned k = 0; k < members; k++) map_bits |= uint32_t{map[k]} << (3 * k);
  bool ok = true;
  auto write = [&](uint16_t offset, uint32_t value) {
    RegisterResult result = register_write(env, host(), entry + offset, value);
    ok = ok && result.answered && !result.error;
    env.check(result.answered && !result.error, "volume register write " + hex(entry + offset));
  };
  write(VolumeRegisters::map, map_bits);
  write(VolumeRegisters::first_lba, static_cast<uint32_t>(base));
  write(VolumeRegisters::stripes, static_cast<uint32_t>(stripes));
  write(VolumeRegisters::control, 1u | (raid6 ? 2u : 0u) | (members << 4));

  RegisterResult control = register_read(env, host(), entry + VolumeRegisters::control);
  env.check(control.answered && (control.data & 1), "volume " + std::to_string(nsid) + " enabled");
  RegisterResult low = register_read(env, host(), entry + VolumeRegisters::capacity_low);
  RegisterResult high = register_read(env, host(), entry + VolumeRegisters::capacity_high);
  uint64_t capacity = low.data | (uint64_t{high.data} << 32);
  env.check(capacity == g.capacity(), "volume " + std::to_string(nsid) + " capacity " + std::to_string(capacity) +
                                          ", expected " + std::to_string(g.capacity()));

  hba::VirtualDrive vd;
  vd.enable = true;
  vd.level = raid6 ? hba::Level::raid6 : hba::Level::raid5;
  vd.members = members;
  vd.map = map;
  vd.base = static_cast<uint32_t>(base);
  vd.stripes = static_cast<uint32_t>(stripes);
  model().set_drive(nsid, vd);

  VolumeMap volume;
  volume.enable = true;
  volume.members = members;
  volume.map = map;
  volume.base = base;
  volume.stripes = stripes;
  env.stripe_writes().set_volume(nsid, volume);
  volumes_[nsid] = g;
  return ok && (control.data & 1);
}

void CoreBench::prepare(unsigned nsid, uint64_t first_stripe, uint64_t count) {
  const Geometry& g = volumes_.at(nsid);
  for (uint64_t stripe = first_stripe; stripe < first_stripe + count && stripe < g.stripes; stripe++) {
    hba::StripeImage image = model().expected_parity(nsid, stripe);
    Place p = p_place(g, stripe);
    model().preload(p.member, p.lba, image.p);
    drive().preload(p.member, p.lba, image.p);
    if (g.raid6) {
      Place q = q_place(g, stripe);
      model().preload(q.member, q.lba, image.q);
      drive().preload(q.member, q.lba, image.q);
    }
    consistent_stripes_.insert({nsid, stripe});
  }
}

uint16_t CoreBench::next_cid() {
  do cid_++; while (outstanding_.count(cid_) || host().command_open(cid_));
  return cid_;
}

uint16_t CoreBench::write(Env& env, unsigned nsid, uint64_t lba, unsigned blocks, bool fua) {
  std::vector<hba::Block> data;
  for (unsigned i = 0; i < blocks; i++) data.push_back(random_block(env));
  return write_data(env, nsid, lba, data, fua);
}

uint16_t CoreBench::write_data(Env& env, unsigned nsid, uint64_t lba, const std::vector<hba::Block>& data, bool fua) {
  hba::HostCommand command;
  command.opcode = hba::kOpWrite;
  command.cid = next_cid();
  command.nsid = nsid;
  command.slba = lba;
  command.nlb = static_cast<uint16_t>(data.size() - 1);
  command.fua = fua;
  for (const auto& [stripe, status] : failures_ahead_) model().expect_op_failure(command.cid, stripe, status);
  failures_ahead_.clear();
  env.check(host().submit(command, data), "host bridge took write CID " + std::to_string(command.cid));

  auto found = volumes_.find(nsid);
  if (found != volumes_.end()) {
    const Geometry& g = found->second;
    unsigned d = g.data_chunks();
    for (uint64_t stripe = (lba + d - 1) / d; (stripe + 1) * d <= lba + data.size(); stripe++)
      consistent_stripes_.insert({nsid, stripe});
    for (unsigned i = 0; i < data.size(); i++) {
      uint64_t block = lba + i;
      if (block >= g.capacity()) continue;
      auto key = std::make_pair(nsid, block);
      auto& list = candidates_[key];
      if (writers_open_[key] == 0) {
        Place place = data_place(g, block / g.data_chunks(), block % g.data_chunks());
        list.assign(1, drive().block(place.member, place.lba));
        const auto& late = unsettled_[key];
        list.insert(list.end(), late.begin(), late.end());
      }
      list.push_back(data[i]);
      for (auto& [cid, open] : outstanding_)
        if (!open.write && open.nsid == nsid && block >= open.lba && block - open.lba < open.possible.size())
          open.possible[block - open.lba].push_back(data[i]);
      writers_open_[key]++;
      if (writers_open_[key] > 1) contended_.insert(key);
      written_stripes_.insert({nsid, block / g.data_chunks()});
    }
  }
  outstanding_[command.cid] = Pending{command.cid, true, nsid, lba, data, static_cast<unsigned>(data.size())};
  return command.cid;
}

uint16_t CoreBench::read(Env& env, unsigned nsid, uint64_t lba, unsigned blocks) {
  hba::HostCommand command;
  command.opcode = hba::kOpRead;
  command.cid = next_cid();
  command.nsid = nsid;
  command.slba = lba;
  command.nlb = static_cast<uint16_t>(blocks - 1);
  env.check(host().submit(command), "host bridge took read CID " + std::to_string(command.cid));
  Pending pending{command.cid, false, nsid, lba, {}, blocks, {}};
  auto volume = volumes_.find(nsid);
  if (volume != volumes_.end()) {
    const Geometry& g = volume->second;
    for (unsigned i = 0; i < blocks && lba + i < g.capacity(); i++) {
      uint64_t block = lba + i;
      Place place = data_place(g, block / g.data_chunks(), block % g.data_chunks());
      std::vector<hba::Block> possible{drive().block(place.member, place.lba)};
      auto list = candidates_.find({nsid, block});
      if (list != candidates_.end()) possible.insert(possible.end(), list->second.begin(), list->second.end());
      auto late = unsettled_.find({nsid, block});
      if (late != unsettled_.end()) possible.insert(possible.end(), late->second.begin(), late->second.end());
      pending.possible.push_back(possible);
    }
  }
  outstanding_[command.cid] = pending;
  return command.cid;
}

uint16_t CoreBench::status_of(uint16_t cid) const {
  auto found = finished_.find(cid);
  return found == finished_.end() ? 0xFFFF : found->second;
}

void CoreBench::collect(Env& env) {
  for (const hba::Completion& completion : host().take_completions()) {
    auto found = outstanding_.find(completion.cid);
    if (found == outstanding_.end()) {
      env.fail("completion for CID " + std::to_string(completion.cid) + ", which is not open");
      continue;
    }
    Pending pending = found->second;
    outstanding_.erase(found);
    finished_[pending.cid] = completion.status;
    std::string name = (pending.write ? "write CID " : "read CID ") + std::to_string(pending.cid);

    auto expected = expected_.find(pending.cid);
    if (expected != expected_.end()) {
      env.check(completion.status == expected->second, name + " status " + hba::status_text(completion.status) +
                                                           ", expected " + hba::status_text(expected->second));
    } else {
      bool allowed = completion.status == 0 || allowed_[pending.cid].count(completion.status);
      env.check(allowed, name + " completed with " + hba::status_text(completion.status));
    }

    auto volume = volumes_.find(pending.nsid);
    if (volume == volumes_.end()) continue;
    const Geometry& g = volume->second;
    if (pending.write) {
      for (unsigned i = 0; i < pending.blocks; i++) {
        auto key = std::make_pair(pending.nsid, pending.lba + i);
        if (completion.status != 0 && i < pending.data.size()) unsettled_[key].push_back(pending.data[i]);
        if (writers_open_[key] > 0) writers_open_[key]--;
        if (writers_open_[key] > 0) continue;
        // a write that succeeded alone leaves exactly its own data
        if (completion.status == 0 && !contended_.count(key) && i < pending.data.size()) {
          candidates_[key].assign(1, pending.data[i]);
          unsettled_.erase(key);
        }
        contended_.erase(key);
      }
      continue;
    }

    // read data against what was written, or against the media for blocks never written
    if (completion.status != 0) continue;
    bool whole = completion.read_data.size() == pending.blocks && completion.block_seen.size() == pending.blocks;
    env.check(whole, name + " returned every block");
    if (!whole) continue;
    for (unsigned i = 0; i < pending.blocks; i++) {
      env.check(completion.block_seen[i], name + " block " + std::to_string(i) + " arrived before its CPL");
      uint64_t block = pending.lba + i;
      auto key = std::make_pair(pending.nsid, block);
      Place place = data_place(g, block / g.data_chunks(), block % g.data_chunks());
      // anything the block held from the read's start to now
      std::vector<hba::Block> possible;
      if (i < pending.possible.size()) possible = pending.possible[i];
      possible.push_back(drive().block(place.member, place.lba));
      auto list = candidates_.find(key);
      if (list != candidates_.end()) possible.insert(possible.end(), list->second.begin(), list->second.end());
      auto late = unsettled_.find(key);
      if (late != unsettled_.end()) possible.insert(possible.end(), late->second.begin(), late->second.end());
      bool match = std::find(possible.begin(), possible.end(), completion.read_data[i]) != possible.end();
      env.check(match, name + " block " + std::to_string(i) + " (LBA " + std::to_string(block) +
                           ") holds data that was never written there");
    }
  }
}

uint32_t CoreBench::read_register(Env& env, uint16_t address) {
  RegisterResult result = register_read(env, host(), address);
  env.check(result.answered && !result.error, "register " + hex(address) + " read");
  return result.data;
}

size_t CoreBench::forget_lost(Env& env) {
  collect(env);
  size_t lost = 0;
  for (auto it = outstanding_.begin(); it != outstanding_.end();) {
    if (host().command_open(it->first)) {
      ++it;
      continue;
    }
    if (it->second.write)
      for (unsigned i = 0; i < it->second.blocks; i++) {
        auto key = std::make_pair(it->second.nsid, it->second.lba + i);
        if (i < it->second.data.size()) unsettled_[key].push_back(it->second.data[i]);
        if (writers_open_[key] > 0) writers_open_[key]--;
        if (writers_open_[key] == 0) contended_.erase(key);
      }
    it = outstanding_.erase(it);
    lost++;
  }
  return lost;
}

bool CoreBench::wait_done(Env& env, double timeout_ns, const std::string& what) {
  return env.wait_until(
      [&] {
        collect(env);
        return outstanding_.empty();
      },
      timeout_ns, what + " (" + std::to_string(outstanding_.size()) + " open)");
}

void CoreBench::check_stripe(Env& env, unsigned nsid, uint64_t stripe) {
  const Geometry& g = volumes_.at(nsid);
  std::vector<Chunk> data;
  for (unsigned j = 0; j < g.data_chunks(); j++) {
    Place place = data_place(g, stripe, j);
    hba::Block block = drive().block(place.member, place.lba);
    Chunk chunk;
    std::copy(block.begin(), block.end(), chunk.begin());
    data.push_back(chunk);

    // every data chunk the bench wrote holds one of the contents written to it
    uint64_t lba = stripe * g.data_chunks() + j;
    auto list = candidates_.find({nsid, lba});
    std::string where = "namespace " + std::to_string(nsid) + " LBA " + std::to_string(lba) + " (member " +
                        std::to_string(place.member) + ")";
    if (list != candidates_.end())
      env.check(std::find(list->second.begin(), list->second.end(), block) != list->second.end(),
                where + " holds data never written to it");
    else
      env.check(block == hba::default_block(place.member, place.lba), where + " was never written but has changed");
  }
  Chunk p, q;
  parity_of(data, p, q);
  Place p_at = p_place(g, stripe);
  hba::Block held_p = drive().block(p_at.member, p_at.lba);
  std::string name = "namespace " + std::to_string(nsid) + " stripe " + std::to_string(stripe);
  env.check(std::equal(p.begin(), p.end(), held_p.begin()), name + ": P on member " + std::to_string(p_at.member) +
                                                                 " is not the XOR of the data chunks");
  if (g.raid6) {
    Place q_at = q_place(g, stripe);
    hba::Block held_q = drive().block(q_at.member, q_at.lba);
    env.check(std::equal(q.begin(), q.end(), held_q.begin()),
              name + ": Q on member " + std::to_string(q_at.member) + " is not the sum of g^j D_j");
  }
}

CoreBench::RateMark CoreBench::mark(Env& env) const {
  return RateMark{env.now_ns(), env.data_payload_bytes(Dir::host_to_core), env.data_payload_bytes(Dir::core_to_host),
                  env.data_payload_bytes(Dir::drive_to_core), env.data_payload_bytes(Dir::core_to_drive)};
}

void CoreBench::finish(Env& env) {
  wait_done(env, 2'000'000, "every command complete at the end");
  env.wait_until([&] { return drive().open_children() == 0; }, 500000, "drive bridge idle");

  hba::Model& m = model();
  m.finish();
  size_t shown = 0;
  for (const std::string& text : m.errors())
    if (shown++ < 30) env.fail("model: " + text);
  env.check(m.errors().empty(), std::to_string(m.errors().size()) + " model errors");
  env.check(m.checks() > 0, "the model checked something");
  for (const std::string& text : host().violations()) env.fail("host bridge: " + text);
  for (const std::string& text : drive().violations()) env.fail("drive bridge: " + text);

  for (const auto& [nsid, stripe] : written_stripes_) {
    if (!consistent_stripes_.count({nsid, stripe})) continue;
    if (m.in_doubt(nsid, stripe)) {
      env.note("namespace " + std::to_string(nsid) + " stripe " + std::to_string(stripe) +
               " is in doubt at the end, parity not checked");
      continue;
    }
    check_stripe(env, nsid, stripe);
  }

  char text[200];
  std::snprintf(text, sizeof text, "model: %llu checks, %llu commands completed; bench latency max %.0f ns over %zu",
                static_cast<unsigned long long>(m.checks()), static_cast<unsigned long long>(m.commands_completed()),
                env.latency().max_ns(), env.latency().samples().size());
  env.note(text);
}

bool same_sideband(const Pins& a, const Pins& b) {
  return a.drive_perst_n == b.drive_perst_n && a.drive_fault_led == b.drive_fault_led &&
         a.host_bridge_rst_n == b.host_bridge_rst_n && a.drive_bridge_rst_n == b.drive_bridge_rst_n &&
         a.reload_n == b.reload_n;
}

unsigned watch_sideband(Env& env, double ns, const Pins& expected) {
  unsigned differing = 0;
  for (double waited = 0; waited < ns; waited += 10) {
    env.wait_ns(10);
    differing += !same_sideband(env.pins(), expected);
  }
  return differing;
}

}  // namespace tb
