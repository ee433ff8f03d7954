// Core bench, small-write rate probe: where the drive wire and each write's time go
#include <algorithm>
#include <cstdio>
#include <map>
#include <memory>
#include <set>
#include <vector>

#include "core_bench.hpp"

namespace {
bool rate_window_open = false;
}

// polled by the bound rate probe in every cycle of its clocks
extern "C" int tb_rate_window() { return rate_window_open ? 1 : 0; }

namespace tb {
namespace {

constexpr unsigned kFrameTypes = 16;

struct WireShare {
  uint64_t frames[kFrameTypes] = {};
  uint64_t words[kFrameTypes] = {};
};

// times of one write's steps, in ns, keyed by its stripe
struct Steps {
  double submitted = -1, read_desc = -1, read_data = -1, write_desc = -1, write_data_first = -1,
         write_data = -1, write_cpl = -1, completed = -1;
  unsigned reads = 0, writes = 0, read_frames = 0, write_frames = 0, cpls = 0;
};

struct Spread {
  std::vector<double> values;
  void add(double value) { values.push_back(value); }
  std::string text() {
    if (values.empty()) return "none";
    std::sort(values.begin(), values.end());
    double sum = 0;
    for (double value : values) sum += value;
    char buffer[120];
    std::snprintf(buffer, sizeof buffer, "mean %.2f, median %.2f, 90%% %.2f, max %.2f us", sum / values.size() / 1000,
                  values[values.size() / 2] / 1000, values[values.size() * 9 / 10] / 1000, values.back() / 1000);
    return buffer;
  }
};

void note_wire(Env& env, const char* what, const WireShare& share, double window_ns) {
  double cycles = window_ns * 0.15;
  uint64_t busy = 0, payload = 0, overhead = 0, ack = 0;
  std::string by_type;
  for (unsigned type = 1; type < kFrameTypes; type++) {
    if (!share.frames[type]) continue;
    uint64_t words = share.words[type] + share.frames[type];  // one idle word after each frame
    busy += words;
    if (type == 1) {
      ack += words;
    } else {
      unsigned length = wire_type_words(type);
      payload += share.frames[type] * length;
      overhead += words - share.frames[type] * length;
    }
    char part[80];
    std::snprintf(part, sizeof part, " %s %llu frames %.2f%%", wire_type_name(type),
                  static_cast<unsigned long long>(share.frames[type]), 100.0 * words / cycles);
    by_type += part;
  }
  char text[400];
  std::snprintf(text, sizeof text,
                "%s: busy %.2f%% (payload %.2f%%, header, CRC and gap %.2f%%, ACK frames %.2f%%), idle beyond the gaps "
                "%.2f%% of %.0f word times;%s",
                what, 100.0 * busy / cycles, 100.0 * payload / cycles, 100.0 * overhead / cycles, 100.0 * ack / cycles,
                100.0 - 100.0 * busy / cycles, cycles, by_type.c_str());
  env.note(text);
}

// 4 KiB RAID 6 writes, 16 open, each at a random chunk of a stripe one to three stripes past
// the one before, counted over a window that starts 150 us after the first
RegisterScenario small_write_probe(Scenario{
    "core_rate_small_write_probe", "core", "4 KiB RAID 6 write rate with 16 open, the drive wire and each step timed",
    6000, [](Env& env) {
      core_attach(BenchOptions{kAssumedDriveLatencyPs})(env);
      env.set_param("window_us", 4000);
      env.set_param("open_writes", 16);
    },
    [](Env& env) {
      CoreBench& bench = CoreBench::get();
      if (!bench.start(env)) return;
      standard_volumes(env, bench);
      const Geometry& geometry = bench.geometry(1);
      const unsigned chunks = geometry.data_chunks();
      const uint64_t prepared = 700;
      const unsigned open_limit = static_cast<unsigned>(env.param("open_writes"));

      const double start_ns = env.now_ns();
      const double from_ns = start_ns + 150000.0;
      const double to_ns = from_ns + 1000.0 * env.param("window_us");
      auto in_window = [&](double ns) { return ns >= from_ns && ns < to_ns; };

      // The drive wire each way, and each write's steps seen there. The sniffer keeps its
      // callback after the scenario ends, so what it fills is shared rather than local.
      struct Trace {
        WireShare out, in;
        std::map<uint32_t, Steps> steps;
        std::map<uint32_t, std::pair<uint32_t, bool>> child_of;  // child and generation -> stripe, write
      };
      auto trace = std::make_shared<Trace>();
      WireShare& out = trace->out;
      WireShare& in = trace->in;
      std::map<uint32_t, Steps>& steps = trace->steps;
      env.on_frame([trace, from_ns, to_ns](Dir dir, const WireFrame& frame, bool) {
        auto in_window = [&](double ns) { return ns >= from_ns && ns < to_ns; };
        WireShare& out = trace->out;
        WireShare& in = trace->in;
        std::map<uint32_t, Steps>& steps = trace->steps;
        std::map<uint32_t, std::pair<uint32_t, bool>>& child_of = trace->child_of;
        if (dir != Dir::core_to_drive && dir != Dir::drive_to_core) return;
        double first_ns = frame.first_bit_ps / 1000, last_ns = frame.last_bit_ps / 1000;
        if (in_window(first_ns) && frame.type < kFrameTypes) {
          WireShare& share = dir == Dir::core_to_drive ? out : in;
          share.frames[frame.type]++;
          share.words[frame.type] += frame.words.size();
        }
        if (!frame.good) return;
        uint32_t child = frame.tag >> 3;
        if (frame.type == 0x9) {
          std::vector<uint32_t> payload(frame.words.begin() + 2, frame.words.end() - 1);
          hba::Descriptor desc = hba::decode_descriptor(payload);
          bool write = desc.opcode == hba::kOpWrite;
          child_of[child] = {desc.stripe, write};
          Steps& s = steps[desc.stripe];
          double& first = write ? s.write_desc : s.read_desc;
          if (first < 0) first = first_ns;
          (write ? s.writes : s.reads)++;
          return;
        }
        auto found = child_of.find(child);
        if (found == child_of.end()) return;
        Steps& s = steps[found->second.first];
        if (frame.type == 0xC) {
          s.read_data = last_ns;
          s.read_frames++;
        } else if (frame.type == 0xB) {
          if (s.write_data_first < 0) s.write_data_first = first_ns;
          s.write_data = last_ns;
          s.write_frames++;
        } else if (frame.type == 0xD && found->second.second) {
          s.write_cpl = last_ns;
          s.cpls++;
        }
      });

      const hba::LinkCounters& bridge = bench.drive().link().counters();
      hba::LinkCounters bridge_from{};
      bool marked = false;
      std::map<uint16_t, uint32_t> open;  // CID -> stripe
      uint64_t stripe = 0, sent = 0, done_in_window = 0;
      std::vector<double> completions;

      auto collect = [&] {
        bench.poll(env);
        std::vector<uint16_t> still = bench.open_cids();
        std::set<uint16_t> open_now(still.begin(), still.end());
        for (auto it = open.begin(); it != open.end();) {
          if (open_now.count(it->first)) {
            ++it;
            continue;
          }
          steps[it->second].completed = env.now_ns();
          if (in_window(env.now_ns())) done_in_window++;
          it = open.erase(it);
        }
      };

      while (env.now_ns() < to_ns) {
        while (open.size() < open_limit) {
          stripe += 1 + env.random()() % 3;
          uint64_t target = stripe % prepared;
          uint64_t lba = target * chunks + env.random()() % chunks;
          uint16_t cid = bench.write(env, 1, lba, 1);
          open[cid] = static_cast<uint32_t>(target);
          steps[static_cast<uint32_t>(target)] = Steps{};
          steps[static_cast<uint32_t>(target)].submitted = env.now_ns();
          sent++;
        }
        env.wait_ns(200);
        collect();
        if (!marked && env.now_ns() >= from_ns) {
          bridge_from = bridge;
          rate_window_open = true;
          marked = true;
        }
      }
      rate_window_open = false;
      hba::LinkCounters bridge_to = bridge;
      double window_ns = to_ns - from_ns;

      char text[400];
      std::snprintf(text, sizeof text,
                    "4 KiB RAID 6 writes with %u open: %.0f writes/s over %.0f us from %.0f us (%llu completed in the "
                    "window, %llu sent in all), seed %u",
                    open_limit, done_in_window / window_ns * 1e9, window_ns / 1000, (from_ns - start_ns) / 1000,
                    static_cast<unsigned long long>(done_in_window), static_cast<unsigned long long>(sent),
                    env.seed());
      env.note(text);
      note_wire(env, "drive wire, core to drive", out, window_ns);
      note_wire(env, "drive wire, drive to core", in, window_ns);
      double bridge_cycles = window_ns * 0.15;
      std::snprintf(text, sizeof text,
                    "drive bridge transmitter: idle beyond the gaps %.2f%%, of which %.2f%% with a frame queued but no "
                    "credit and %.2f%% with no replay room; %llu ACK frames, %llu replays",
                    100.0 * (bridge_to.idle_words - bridge_from.idle_words) / bridge_cycles,
                    100.0 * (bridge_to.idle_no_credit - bridge_from.idle_no_credit) / bridge_cycles,
                    100.0 * (bridge_to.idle_no_room - bridge_from.idle_no_room) / bridge_cycles,
                    static_cast<unsigned long long>(bridge_to.ack_frames_sent - bridge_from.ack_frames_sent),
                    static_cast<unsigned long long>(bridge_to.replays - bridge_from.replays));
      env.note(text);

      bench.wait_done(env, 2000000);

      // each step of the writes that completed in the window
      Spread lock, reads, parity, writes_out, write_data, drive_write, finish, total;
      unsigned whole = 0;
      for (const auto& [key, s] : steps) {
        if (!in_window(s.completed)) continue;
        if (s.reads != 3 || s.writes != 3 || s.read_frames != 24 || s.write_frames != 24 || s.cpls != 3) continue;
        whole++;
        lock.add(s.read_desc - s.submitted);
        reads.add(s.read_data - s.read_desc);
        parity.add(s.write_desc - s.read_data);
        writes_out.add(s.write_data_first - s.write_desc);
        write_data.add(s.write_data - s.write_data_first);
        drive_write.add(s.write_cpl - s.write_data);
        finish.add(s.completed - s.write_cpl);
        total.add(s.completed - s.submitted);
      }
      env.check(done_in_window > 0 && whole > 0, "writes completed in the window, with every step seen");
      env.note("steps of " + std::to_string(whole) + " writes: command to first read descriptor " + lock.text());
      env.note("first read descriptor to last read data " + reads.text());
      env.note("last read data to first write descriptor " + parity.text());
      env.note("first write descriptor to first write data " + writes_out.text());
      env.note("first to last write data " + write_data.text());
      env.note("last write data to last write DCPL " + drive_write.text());
      env.note("last write DCPL to host completion " + finish.text());
      env.note("command to completion " + total.text());
      bench.finish(env);
    }});

}  // namespace
}  // namespace tb
