// Header assembler testbench driver

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vheader_asm.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

struct Walk {
  int cause = 0;
  int depth = 0;
  uint64_t desc = 0;
  std::vector<std::vector<uint32_t>> entries;
};

struct SlotWalk {
  bool active = false;
  int walk = -1;
  size_t sent = 0;
  long last_entry_cycle = -1;
  long last_read_cycle = -1;
};

static std::vector<uint32_t> parse_entry(const std::string &hex) {
  // 128 hex digits, most significant first, into sixteen 32-bit words
  std::vector<uint32_t> words(16, 0);
  for (int w = 0; w < 16; w++) {
    std::string part = hex.substr(hex.size() - 8 * (w + 1), 8);
    words[w] = static_cast<uint32_t>(std::stoul(part, nullptr, 16));
  }
  return words;
}

static std::map<std::string, double> parse_options(int argc, char **argv, std::string &stim, std::string &log) {
  std::map<std::string, double> options = {
      {"seed", 1},      {"info_ready", 1.0}, {"hdr_ready", 1.0}, {"entry_rate", 1.0},
      {"done_rate", 1.0}, {"start_rate", 1.0}, {"flush_rate", 0.0}, {"reset_rate", 0.0},
      {"in_order", 0},  {"loop", 0},        {"shifter", 0},     {"max_cycles", 2e6},
  };
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+", 0) == 0) continue;
    size_t eq = arg.find('=');
    if (eq == std::string::npos) continue;
    std::string name = arg.substr(0, eq);
    std::string value = arg.substr(eq + 1);
    if (name == "stim")
      stim = value;
    else if (name == "log")
      log = value;
    else if (options.count(name))
      options[name] = std::stod(value);
    else {
      std::fprintf(stderr, "tb: unknown option %s\n", name.c_str());
      std::exit(2);
    }
  }
  return options;
}

static std::string hex128(const VlWide<4> &data) {
  char text[40];
  std::snprintf(text, sizeof text, "%08x%08x%08x%08x", data[3], data[2], data[1], data[0]);
  return text;
}

int main(int argc, char **argv) {
  std::string stim_path, log_path;
  auto options = parse_options(argc, argv, stim_path, log_path);
  if (stim_path.empty() || log_path.empty()) {
    std::fprintf(stderr, "usage: sim stim=FILE log=FILE [option=value ...]\n");
    return 2;
  }

  // Read the walks
  std::ifstream stim(stim_path);
  if (!stim) {
    std::fprintf(stderr, "tb: cannot read %s\n", stim_path.c_str());
    return 2;
  }
  std::vector<Walk> walks;
  std::string line;
  while (std::getline(stim, line)) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind != "walk") continue;
    Walk walk;
    std::string desc;
    size_t count = 0;
    fields >> walk.cause >> walk.depth >> desc >> count;
    walk.desc = std::stoull(desc, nullptr, 16);
    for (size_t i = 0; i < count; i++) {
      std::string entry;
      fields >> entry;
      if (entry.size() != 128) {
        std::fprintf(stderr, "tb: bad entry in walk %zu\n", walks.size());
        return 2;
      }
      walk.entries.push_back(parse_entry(entry));
    }
    walks.push_back(walk);
  }
  FILE *log = std::fopen(log_path.c_str(), "w");
  if (!log) {
    std::fprintf(stderr, "tb: cannot write %s\n", log_path.c_str());
    return 2;
  }

  std::mt19937_64 rng(static_cast<uint64_t>(options["seed"]));
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  auto chance = [&](double p) { return uniform(rng) < p; };

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vheader_asm>(context.get());

  // Hold reset for a few cycles
  dut->clk = 0;
  dut->rst = 1;
  dut->flush = 0;
  dut->entry_valid = 0;
  dut->done_valid = 0;
  dut->info_ready = 0;
  dut->hdr_ready = 0;
  for (int i = 0; i < 4; i++) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  }
  dut->rst = 0;

  SlotWalk slots[2];
  size_t next_walk = 0;
  size_t epoch_start = 0;
  int clear_left = 0;
  bool clear_is_reset = false;
  int flush_cycles = 0;
  long clear_end = -10;
  long starts_after_clear = 0;
  long idle = 0;
  long errors = 0;
  long bubbles = 0;
  bool mid_packet = false;
  bool info_waiting = false, hdr_waiting = false;
  uint64_t info_seen_desc = 0;
  int info_seen_length = 0, info_seen_cause = 0;
  std::string hdr_seen;
  int hdr_seen_bytes = 0, hdr_seen_last = 0;
  long done_cycle[2] = {-1, -1};
  long turnaround_min = 1L << 40, turnaround_max = 0, turnaround_sum = 0, turnaround_count = 0;
  long first_beat = -1, last_beat = -1, packets_out = 0, beats_out = 0;
  std::vector<long> walk_done_cycle(walks.size(), -1);
  long infos_taken = 0, headers_taken = 0, headers_shown = 0, headers_done = 0;
  long info_shown_cycle = -1;
  std::vector<long> header_shown_cycle;
  bool first_beat_seen = false;
  long lag_min = 1L << 40, lag_max = -1;
  long early_beats = 0, early_first = -1;
  bool gap_pending = false;
  long gap_take = -1, gap_shown = -1, gap_done = -1;
  long max_cycles = static_cast<long>(options["max_cycles"]);
  long cycle = 0;

  auto error = [&](const std::string &message) {
    std::fprintf(log, "E %ld %s\n", cycle, message.c_str());
    if (errors < 20) std::fprintf(stderr, "tb: cycle %ld: %s\n", cycle, message.c_str());
    errors++;
  };

  for (cycle = 0; cycle < max_cycles; cycle++) {
    // Start or continue a flush or reset
    if (clear_left == 0 && next_walk > 0) {
      if (chance(options["reset_rate"])) {
        clear_left = 1 + static_cast<int>(rng() % 4);
        clear_is_reset = true;
      } else if (chance(options["flush_rate"])) {
        clear_left = 1 + static_cast<int>(rng() % 12);
        clear_is_reset = false;
      }
      if (clear_left) {
        std::fprintf(log, "F %ld %s\n", cycle, clear_is_reset ? "reset" : "flush");
        // Walk numbering, and so the slot order, starts again at slot 0
        for (auto &slot : slots) slot = SlotWalk();
        epoch_start = next_walk;
        done_cycle[0] = done_cycle[1] = -1;
        mid_packet = false;
        info_waiting = hdr_waiting = false;
        flush_cycles = 0;
        infos_taken = headers_taken = headers_shown = headers_done = 0;
        header_shown_cycle.clear();
        first_beat_seen = false;
        gap_pending = false;
      }
    }
    bool clearing = clear_left > 0;
    dut->rst = clearing && clear_is_reset;
    dut->flush = clearing && !clear_is_reset;

    // Drive the prefetch side
    dut->entry_valid = 0;
    dut->done_valid = 0;
    dut->clk = 0;
    dut->eval();
    int free_now = dut->slot_free;

    if (clearing) {
      // Junk on the walk ports must be ignored
      if (chance(0.5)) {
        dut->entry_valid = 1;
        dut->entry_slot = rng() & 1;
        dut->entry_index = rng() % 8;
        for (int w = 0; w < 16; w++) dut->entry_data[w] = static_cast<uint32_t>(rng());
      }
      if (chance(0.3)) {
        dut->done_valid = 1;
        dut->done_slot = rng() & 1;
        dut->done_cause = 0;
        dut->done_depth = 1 + rng() % 6;
        dut->done_desc = rng();
      }
    } else {
      if (next_walk < walks.size()) {
        int slot = (next_walk - epoch_start) % 2;
        if (!slots[slot].active && (free_now >> slot & 1) && chance(options["start_rate"])) {
          slots[slot].active = true;
          slots[slot].walk = static_cast<int>(next_walk);
          slots[slot].sent = 0;
          slots[slot].last_entry_cycle = -1;
          slots[slot].last_read_cycle = cycle;
          if (cycle == clear_end + 1) starts_after_clear++;
          std::fprintf(log, "W %ld %zu\n", cycle, next_walk);
          next_walk++;
        }
      }

      // One entry a cycle from either slot, each slot paced by the read loop
      long loop = static_cast<long>(options["loop"]);
      std::vector<int> ready_entry;
      for (int s = 0; s < 2; s++)
        if (slots[s].active && slots[s].sent < walks[slots[s].walk].entries.size() &&
            cycle - slots[s].last_read_cycle >= loop)
          ready_entry.push_back(s);
      if (!ready_entry.empty() && chance(options["entry_rate"])) {
        int s = ready_entry[rng() % ready_entry.size()];
        const Walk &walk = walks[slots[s].walk];
        dut->entry_valid = 1;
        dut->entry_slot = s;
        dut->entry_index = static_cast<int>(slots[s].sent);
        for (int w = 0; w < 16; w++) dut->entry_data[w] = walk.entries[slots[s].sent][w];
        slots[s].sent++;
        slots[s].last_entry_cycle = cycle;
        slots[s].last_read_cycle = cycle;
      }

      // One done a cycle, after the walk's last entry
      std::vector<int> ready_done;
      for (int s = 0; s < 2; s++) {
        const SlotWalk &sw = slots[s];
        if (!sw.active || sw.sent < walks[sw.walk].entries.size() || sw.last_entry_cycle == cycle) continue;
        if (options["in_order"] != 0) {
          int other = 1 - s;
          if (slots[other].active && slots[other].walk < sw.walk) continue;
        }
        ready_done.push_back(s);
      }
      if (!ready_done.empty() && chance(options["done_rate"])) {
        int s = ready_done[rng() % ready_done.size()];
        const Walk &walk = walks[slots[s].walk];
        dut->done_valid = 1;
        dut->done_slot = s;
        dut->done_cause = walk.cause;
        dut->done_depth = walk.depth;
        dut->done_desc = walk.desc;
        slots[s].active = false;
        done_cycle[s] = cycle;
        walk_done_cycle[slots[s].walk] = cycle;
      }
    }

    // Drive the shifter side
    // A beat is taken only in a cycle after its packet's info was taken. With
    // shifter set, the next info is taken only with the open packet's last
    // beat or while none is open. The valids come from registers, so the
    // readies can be worked out from them before the edge.
    bool info_draw = chance(options["info_ready"]);
    bool hdr_draw = chance(options["hdr_ready"]);
    bool packet_open = headers_taken > headers_done;
    dut->hdr_ready = hdr_draw && packet_open;
    bool ending = dut->hdr_valid && dut->hdr_ready && dut->hdr_last;
    dut->info_ready = info_draw && (options["shifter"] == 0 || !packet_open || ending);
    dut->eval();

    // Check the outputs of this cycle
    if (clearing) {
      if (flush_cycles > 0 && (dut->info_valid || dut->hdr_valid))
        error("valid output after the first cycle of a flush or reset");
      if (clear_is_reset && dut->slot_free) error("slot_free shown during reset");
      if (!clear_is_reset && flush_cycles >= 8 && dut->slot_free != 3) error("slots not free 8 cycles into a flush");
      flush_cycles++;
    } else {
      if (info_waiting) {
        if (!dut->info_valid)
          error("info_valid dropped before it was taken");
        else if (dut->info_desc != info_seen_desc || dut->info_length != info_seen_length ||
                 dut->info_cause != info_seen_cause)
          error("info changed before it was taken");
      }
      if (hdr_waiting) {
        if (!dut->hdr_valid)
          error("hdr_valid dropped before it was taken");
        else if (hex128(dut->hdr_data) != hdr_seen || dut->hdr_bytes != hdr_seen_bytes ||
                 dut->hdr_last != hdr_seen_last)
          error("header beat changed before it was taken");
      }
      if (mid_packet && !dut->hdr_valid) bubbles++;

      // Check each shown beat follows its info
      if (dut->hdr_valid && headers_shown <= headers_done) {
        if (early_first < 0) early_first = cycle;
        early_beats++;
      }

      // Note each first beat's delay from its info
      if (dut->hdr_valid && !first_beat_seen && headers_shown > headers_done) {
        long lag = cycle - header_shown_cycle[headers_done];
        lag_min = std::min(lag_min, lag);
        lag_max = std::max(lag_max, lag);
        first_beat_seen = true;
      }

      // Log the beat after a take at a packet end
      if (gap_pending) {
        std::fprintf(log, "N %ld %ld %ld %d\n", gap_take, gap_shown, gap_done, dut->hdr_valid ? 1 : 0);
        gap_pending = false;
      }

      for (int s = 0; s < 2; s++) {
        if (done_cycle[s] >= 0 && done_cycle[s] < cycle && (free_now >> s & 1)) {
          long turnaround = cycle - done_cycle[s];
          turnaround_min = std::min(turnaround_min, turnaround);
          turnaround_max = std::max(turnaround_max, turnaround);
          turnaround_sum += turnaround;
          turnaround_count++;
          done_cycle[s] = -1;
        }
      }

      // Count infos and headers in order
      bool info_new = dut->info_valid && !info_waiting;
      if (info_new) info_shown_cycle = cycle;
      if (info_new && dut->info_cause == 0) {
        headers_shown++;
        header_shown_cycle.push_back(cycle);
      }
      if (dut->info_valid && dut->info_ready) {
        std::fprintf(log, "I %ld %d %d %016llx\n", cycle, dut->info_cause, dut->info_length,
                     static_cast<unsigned long long>(dut->info_desc));
        if (dut->info_cause == 0 && ending && headers_taken == headers_done + 1) {
          gap_pending = true;
          gap_take = cycle;
          gap_shown = info_shown_cycle;
          long walk = static_cast<long>(epoch_start) + infos_taken;
          gap_done = walk < static_cast<long>(walks.size()) ? walk_done_cycle[walk] : -1;
        }
        infos_taken++;
        if (dut->info_cause == 0) headers_taken++;
      }
      if (dut->hdr_valid && dut->hdr_ready) {
        std::fprintf(log, "B %ld %s %d %d\n", cycle, hex128(dut->hdr_data).c_str(), dut->hdr_bytes, dut->hdr_last);
        if (first_beat < 0) first_beat = cycle;
        last_beat = cycle;
        beats_out++;
        mid_packet = !dut->hdr_last;
        if (dut->hdr_last) {
          packets_out++;
          headers_done++;
          first_beat_seen = false;
        }
      }

      info_waiting = dut->info_valid && !dut->info_ready;
      info_seen_desc = dut->info_desc;
      info_seen_length = dut->info_length;
      info_seen_cause = dut->info_cause;
      hdr_waiting = dut->hdr_valid && !dut->hdr_ready;
      hdr_seen = hex128(dut->hdr_data);
      hdr_seen_bytes = dut->hdr_bytes;
      hdr_seen_last = dut->hdr_last;
    }

    // Clock edge
    dut->clk = 1;
    dut->eval();

    if (clear_left > 0) {
      clear_left--;
      if (clear_left == 0) clear_end = cycle;
    }

    // Stop once every walk has ended and the outputs are quiet
    bool busy = next_walk < walks.size() || slots[0].active || slots[1].active || dut->info_valid || dut->hdr_valid;
    idle = busy ? 0 : idle + 1;
    if (idle > 200) break;
  }

  if (cycle >= max_cycles) error("time-out with walks or outputs left");
  std::fprintf(log, "S cycles %ld\n", cycle);
  std::fprintf(log, "S walks %zu\n", next_walk);
  std::fprintf(log, "S bubbles %ld\n", bubbles);
  std::fprintf(log, "S packets %ld\n", packets_out);
  std::fprintf(log, "S beats %ld\n", beats_out);
  std::fprintf(log, "S beat_span %ld\n", first_beat < 0 ? 0 : last_beat - first_beat + 1);
  if (turnaround_count)
    std::fprintf(log, "S turnaround %ld %ld %.2f\n", turnaround_min, turnaround_max,
                 static_cast<double>(turnaround_sum) / turnaround_count);
  std::fprintf(log, "S starts_after_clear %ld\n", starts_after_clear);
  std::fprintf(log, "S early_beats %ld %ld\n", early_beats, early_first);
  if (lag_max >= 0) std::fprintf(log, "S first_beat_lag %ld %ld\n", lag_min, lag_max);
  std::fprintf(log, "S errors %ld\n", errors);
  std::fprintf(log, "S end\n");
  std::fclose(log);
  dut->final();
#if VM_COVERAGE
  context->coveragep()->write();
#endif
  return 0;
}
