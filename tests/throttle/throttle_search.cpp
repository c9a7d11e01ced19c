// ============================================================================
// throttle_search.cpp
// Exhaustive search of the ingress throttle against the latency bound
// ============================================================================

// A qf-level model of the front, cycle by cycle: IR, LD, BR and HX with
// pre-assignment, straddles, open prefix runs and at most one table-write
// bubble in 16 cycles. Every state reachable under every input is visited,
// and a qf that leaves HX more than five cycles after IR fails the search.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <unordered_map>
#include <vector>
#include <deque>
#include <algorithm>

static int S = 4, BUDGET = 28, LIMIT = 5, REAL = 0;
// floor charged per known qf behind HX (its HX cycle), plain and open prefix run
static int FLOOR = 0, FLOOR_OPEN = 0, UNKNOWN = 6, UNKNOWN_REST = 6, BUBBLE = 0;
static const int NOSTART = 15, NO_WRITE = 31;

struct Qf { bool present = false; int w = 0, st = 0, op = 0, age = 0, out = 0; };
static int charge(const Qf &q) { if (!q.present) return 0; int f = q.op ? FLOOR_OPEN : FLOOR; return std::max(q.w, f); }
struct State {
  bool ready = false; int cls = 0;
  Qf ir[2]; Qf ld, br, hx; int done = 0; bool pending = false; int cool = 15;
  int wait = NO_WRITE;
};

static uint64_t packq(const Qf &q) {
  if (!q.present) return 0;
  return 1 | (uint64_t(q.w) << 1) | (uint64_t(q.st) << 4) | (uint64_t(q.op) << 5) | (uint64_t(q.age) << 6);
}
static Qf unpackq(uint64_t v) {
  Qf q; q.present = v & 1; if (!q.present) return q;
  q.w = (v >> 1) & 7; q.st = (v >> 4) & 1; q.op = (v >> 5) & 1; q.age = (v >> 6) & 15; return q;
}
static uint64_t pack(const State &s) {
  uint64_t k = 0;
  k |= packq(s.ir[0]); k |= packq(s.ir[1]) << 10; k |= packq(s.ld) << 20; k |= packq(s.br) << 30; k |= packq(s.hx) << 40;
  k |= uint64_t(s.done) << 50; k |= uint64_t(s.ready) << 53; k |= uint64_t(s.pending) << 54; k |= uint64_t(s.cls) << 59;
  if (REAL == 3) k |= (uint64_t(s.wait & 15) << 55) | (uint64_t(s.wait >> 4) << 62);
  else k |= uint64_t(s.cool) << 55;
  return k;
}
static State unpack(uint64_t k) {
  State s;
  s.ir[0] = unpackq(k & 1023); s.ir[1] = unpackq((k >> 10) & 1023); s.ld = unpackq((k >> 20) & 1023);
  s.br = unpackq((k >> 30) & 1023); s.hx = unpackq((k >> 40) & 1023);
  s.done = (k >> 50) & 7; s.ready = (k >> 53) & 1; s.pending = (k >> 54) & 1; s.cls = (k >> 59) & 7;
  if (REAL == 3) s.wait = int((k >> 55) & 15) | int(((k >> 62) & 1) << 4);
  else s.cool = (k >> 55) & 15;
  return s;
}

static int worst_age = 0;
static long hx_exits = 0;
static int slots_assigned = 0;

// returns false on a latency violation
static bool step(const State &s, bool valid, const Qf &in, bool hold, State &n) {
  bool hx_valid = s.hx.present, br_valid = s.br.present, ld_valid = s.ld.present;
  int remaining = hx_valid ? s.hx.w - s.done : 0;
  bool last_blocked = hx_valid && s.hx.st && !br_valid;
  bool leave_open = hx_valid && !last_blocked && remaining <= S;
  bool leave = hold ? (hx_valid && !last_blocked && remaining == 0) : leave_open;
  int used_here = (!hx_valid || hold || last_blocked) ? 0 : std::min(S, remaining);
  bool take_br = !hx_valid || leave;
  int pre = 0;
  if (br_valid) {
    int spare = s.br.w == 0 ? 0 : (s.br.op && s.br.w != 1) ? s.br.w - 2 : s.br.w - 1;
    bool preassign = (!hx_valid || leave_open) && !(s.br.st && !ld_valid);
    if (preassign && !hold) pre = std::min(S - remaining, spare);
  }
  slots_assigned = used_here + pre;
  if (leave) {
    if (s.hx.age != NOSTART) {
      worst_age = std::max(worst_age, s.hx.age);
      if (s.hx.age > LIMIT) return false;
    }
    hx_exits++;
  }
  bool br_load = ld_valid && (!br_valid || take_br);
  bool ir_valid = s.ir[0].present;
  bool ld_load = ir_valid && (!ld_valid || br_load);
  int hx_left = take_br ? (br_valid ? s.br.w - pre : 0) : remaining - used_here;
  int br_next_groups = br_load ? charge(s.ld) : (br_valid && !take_br ? charge(s.br) : 0);
  bool accept = valid && s.ready;

  n = State();
  // IR
  std::vector<Qf> ir;
  for (int i = 0; i < 2; i++) if (s.ir[i].present) ir.push_back(s.ir[i]);
  if (ld_load) ir.erase(ir.begin());
  n.ld = ld_load ? s.ir[0] : (br_load ? Qf() : s.ld);
  n.br = br_load ? s.ld : (br_valid && !take_br ? s.br : Qf());
  n.hx = take_br ? s.br : s.hx;
  n.done = take_br ? pre : s.done + used_here;
  if (!n.hx.present) n.done = 0;
  auto bump = [](Qf &q) { if (q.present && q.age != NOSTART) q.age = std::min(q.age + 1, LIMIT + 1); };
  for (auto &q : ir) bump(q);
  bump(n.ld); bump(n.br); bump(n.hx);
  n.pending = s.pending;
  if (accept) {
    if (s.pending) {
      auto start = [](Qf &q) { if (q.present && q.age == NOSTART) q.age = 0; };
      for (auto &q : ir) start(q);
      start(n.ld); start(n.br); start(n.hx);
    }
    n.cls = in.out;
    Qf q = in; q.present = true; q.age = in.st ? NOSTART : 0;
    ir.push_back(q);
    n.pending = in.st;
  }
  for (size_t i = 0; i < ir.size(); i++) n.ir[i] = ir[i];
  int ir_count_next = ir.size();
  int ld_next_groups = (ld_valid && !br_load) ? charge(s.ld) : 0;
  int unknown_next = (ld_load ? 1 : 0) + ir_count_next;
  // a straddling qf at HX with no qf at BR behind it idles HX for a cycle
  bool hx_next_waits = n.hx.present && n.hx.st && !n.br.present;
  int groups_ahead = hx_left + br_next_groups + ld_next_groups + UNKNOWN + UNKNOWN_REST * unknown_next + (hx_next_waits ? BUBBLE : 0);
  n.ready = ir_count_next <= 1 && groups_ahead <= BUDGET;
  n.cool = hold ? 0 : std::min(s.cool + 1, 15);
  if (!accept) n.cls = s.cls;
  if (n.pending && !accept) {
    // a straddling qf that has left no longer needs its clock started
    bool any = false;
    for (auto &q : ir) if (q.age == NOSTART) any = true;
    for (const Qf *q : {&n.ld, &n.br, &n.hx}) if (q->present && q->age == NOSTART) any = true;
    if (!any) n.pending = false;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Stream of a violation
// ----------------------------------------------------------------------------

// One line per accepted qf, in order: the cycles with ingress_valid low
// before it is offered, the DW class of its first unit, its groups, whether
// it ends in a straddling header or an open prefix run, and the cycle after
// the first acceptance before which the specified rule (the wait charged S,
// no bubble) does not accept it. A gap counts only the cycles in which ready
// was high, so a testbench that offers the qf after the gap meets the same
// ready as the model. A bubble is given by its cycle after the first
// acceptance.
static bool write_stream(const char *name, int argc, char **argv,
                         const std::vector<std::pair<uint64_t, uint64_t>> &path,
                         const std::vector<Qf> *choices) {
  std::vector<Qf> qfs;
  std::vector<int> gaps, holds;
  int cycle = 0, first_accept = -1, last_accept = -1, last_free = -1, late_age = 0;
  hx_exits = 0;
  for (size_t i = 0; i < path.size(); i++) {
    State s = unpack(path[i].first), n;
    int hold = path[i].second & 1, valid = (path[i].second >> 1) & 1, c = path[i].second >> 3;
    Qf in = (valid && s.ready) ? choices[s.cls][c] : Qf();
    if (hold) holds.push_back(cycle);
    if (valid && s.ready) {
      gaps.push_back(last_accept < 0 ? 0 : std::max(0, last_free - last_accept));
      qfs.push_back(in);
      qfs.back().out = s.cls;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
    } else if (s.ready) {
      last_free = cycle;
    }
    if (!step(s, valid, in, hold, n)) late_age = s.hx.age;
    cycle++;
  }
  long late_qf = hx_exits;

  // Replay under the specified rule
  std::vector<int> accepted;
  int saved_bubble = BUBBLE;
  BUBBLE = S;
  State s;
  int offer = 0;
  for (int t = 0; t < 64 * int(qfs.size()) + 64 && accepted.size() < qfs.size(); t++) {
    State n;
    bool take = t >= offer && s.ready;
    Qf in;
    if (take) {
      in = qfs[accepted.size()];
      in.out = accepted.size() + 1 < qfs.size() ? qfs[accepted.size() + 1].out : 0;
    }
    if (!step(s, t >= offer, in, false, n)) { fprintf(stderr, "the specified rule breaks the stream\n"); return false; }
    if (take) {
      accepted.push_back(t);
      if (accepted.size() < qfs.size()) offer = t + 1 + gaps[accepted.size()];
    }
    s = n;
  }
  BUBBLE = saved_bubble;
  if (accepted.size() != qfs.size()) { fprintf(stderr, "the specified rule does not take the stream\n"); return false; }

  FILE *out = fopen(name, "w");
  if (!out) { perror(name); return false; }
  fprintf(out, "# Generated by: throttle_search");
  for (int i = 1; i < argc; i++) fprintf(out, " %s", argv[i]);
  fprintf(out, "\n# qf GAP START GROUPS STRADDLE OPEN ACCEPT\n");
  for (size_t i = 0; i < qfs.size(); i++)
    fprintf(out, "qf %d %d %d %d %d %d\n", gaps[i], qfs[i].out, qfs[i].w, qfs[i].st, qfs[i].op, accepted[i] - accepted[0]);
  for (int at : holds) fprintf(out, "hold %d\n", at - first_accept);
  fprintf(out, "late %ld %d\n", late_qf, late_age);
  fclose(out);
  return true;
}

int main(int argc, char **argv) {
  // Arguments: slots, budget, group limits (1), floor, open-run floor, charge
  // of the new qf, table size (log2), charge of other undecoded qfs, charge
  // of a waiting straddle, and a file for the stream of a violation
  if (argc > 1) S = atoi(argv[1]);
  if (argc > 2) BUDGET = atoi(argv[2]);
  if (argc > 3) REAL = atoi(argv[3]);
  if (argc > 4) FLOOR = atoi(argv[4]);
  if (argc > 5) FLOOR_OPEN = atoi(argv[5]);
  if (argc > 6) UNKNOWN = atoi(argv[6]);
  if (argc > 8) UNKNOWN_REST = atoi(argv[8]);
  if (argc > 9) BUBBLE = atoi(argv[9]);
  // A qf whose first unit starts at DW c holds at most (15 - c) / 3 + 1
  // groups, and the qf after it starts at DW c + 3w - 16 or later. Starts are
  // tracked in the classes 0, 1, 2, 3 and 4 or more.
  // Group limits 2 keep only the qfs that a link layer can send: a last
  // header that does not straddle ends within the qf, the header after an
  // open prefix run takes at least DW 0 to 2 of the next qf, and a qf with no
  // group start is carried into the next only from inside a long TLP.
  // Group limits 3 add the write scheduler's rule to these: a bubble comes
  // only 16 cycles after a write request, if every cycle since has
  // assigned a slot. Otherwise a bubble may fall in any cycle, at most once
  // in 16.
  std::vector<Qf> choices[5];
  const int cmin[5] = {0, 1, 2, 3, 4};
  for (int c = 0; c < 5; c++)
    for (int w = 0; w <= 6; w++)
      for (int st = 0; st <= 1; st++)
        for (int op = 0; op <= 1; op++)
          for (int out = 0; out < 5; out++) {
            if (op && !st) continue;
            if ((st || op) && w == 0) continue;
            if (REAL >= 2) {
              if (!st && w > 0 && cmin[c] + 3 * w > 16) continue;
              if (op && out < 3) continue;
              if (w == 0 && out > 0 && c != 4) continue;
            }
            if (REAL) {
              int maxw = (15 - cmin[c]) / 3 + 1;
              if (w > maxw) continue;
              int outmin = std::max(0, cmin[c] + 3 * w - 16);
              if (out < 4 && cmin[out] < outmin) continue;
              if (st && out == 0) continue;
            } else if (out != 0) {
              continue;
            }
            Qf q; q.w = w; q.st = st; q.op = op; q.out = out; choices[c].push_back(q);
          }
  // visited set: open addressing on key + 1, BFS by layers
  const int cap_bits = argc > 7 ? atoi(argv[7]) : 30;
  const uint64_t cap = uint64_t(1) << cap_bits;
  std::vector<uint64_t> table(cap, 0);
  uint64_t stored = 0;

  // With a stream file, each state also keeps the slot of the state before
  // it and the input that led there, in another table of the same size.
  const char *stream_file = argc > 10 ? argv[10] : nullptr;
  const uint64_t ROOT = ~uint64_t(0);
  std::vector<uint64_t> parent(stream_file ? cap : 0, 0);
  auto slot_of = [&](uint64_t key) -> uint64_t {
    uint64_t v = key + 1;
    uint64_t h = (v * 0x9E3779B97F4A7C15ull) >> (64 - cap_bits);
    while (table[h] != v) h = (h + 1) & (cap - 1);
    return h;
  };
  auto insert = [&](uint64_t key, uint64_t link) -> bool {
    uint64_t v = key + 1;
    uint64_t h = (v * 0x9E3779B97F4A7C15ull) >> (64 - cap_bits);
    while (true) {
      if (table[h] == 0) { table[h] = v; stored++; if (stream_file) parent[h] = link; return true; }
      if (table[h] == v) return false;
      h = (h + 1) & (cap - 1);
    }
  };
  State init; uint64_t k0 = pack(init);
  std::vector<uint64_t> layer{k0}, next;
  insert(k0, ROOT);
  int depth = 0;
  while (!layer.empty()) {
    next.clear();
    for (uint64_t k : layer) {
      State s = unpack(k);
      uint64_t here = stream_file ? slot_of(k) : 0;
      bool forced = REAL == 3 && s.wait == 16;
      for (int request = 0; request <= (REAL == 3 && s.wait == NO_WRITE ? 1 : 0); request++)
      for (int hold = forced; hold <= (REAL == 3 ? forced : s.cool == 15); hold++)
        for (int valid = 0; valid <= 1; valid++) {
          size_t nc = (valid && s.ready) ? choices[s.cls].size() : 1;
          for (size_t c = 0; c < nc; c++) {
            State n;
            Qf in = (valid && s.ready) ? choices[s.cls][c] : Qf();
            uint64_t input = (uint64_t(c) << 3) | (uint64_t(request) << 2) | (uint64_t(valid) << 1) | uint64_t(hold);
            if (!step(s, valid, in, hold, n)) {
              printf("S=%d budget=%d floor=%d floor_open=%d unknown=%d/%d bubble=%d real=%d: VIOLATION (age > %d) at depth %d after %llu states\n", S, BUDGET, FLOOR, FLOOR_OPEN, UNKNOWN, UNKNOWN_REST, BUBBLE, REAL, LIMIT, depth, (unsigned long long)stored);
              if (stream_file) {
                std::vector<std::pair<uint64_t, uint64_t>> path{{k, input}};
                for (uint64_t at = here; parent[at] != ROOT; at = parent[at] >> 16)
                  path.push_back({table[parent[at] >> 16] - 1, parent[at] & 0xFFFF});
                std::reverse(path.begin(), path.end());
                if (!write_stream(stream_file, argc, argv, path, choices)) return 2;
              }
              return 1;
            }
            if (REAL == 3) {
              int wait = request ? 0 : s.wait;
              n.wait = (hold || wait == NO_WRITE || slots_assigned == 0) ? NO_WRITE : wait + 1;
            }
            uint64_t nk = pack(n);
            if (insert(nk, (here << 16) | input)) next.push_back(nk);
          }
        }
      if (stored > cap / 10 * 7) { printf("table full at %llu states\n", (unsigned long long)stored); return 2; }
    }
    layer.swap(next);
    depth++;
    fprintf(stderr, "depth %d states %llu frontier %zu\n", depth, (unsigned long long)stored, layer.size());
  }
  printf("S=%d budget=%d floor=%d floor_open=%d unknown=%d/%d bubble=%d real=%d: no violation in %llu states (BFS depth %d), worst age at HX exit %d\n", S, BUDGET, FLOOR, FLOOR_OPEN, UNKNOWN, UNKNOWN_REST, BUBBLE, REAL, (unsigned long long)stored, depth, worst_age);
  return 0;
}
