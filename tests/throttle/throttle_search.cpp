// ============================================================================
// throttle_search.cpp
// Exhaustive search of the ingress throttle against the latency bound
// ============================================================================

// A qf-level model of the front, cycle by cycle: IR, LD, BR and HX with
// pre-assignment, straddles, open prefix runs and at most one table-write
// bubble in 16 cycles. Every state reachable under every input is visited,
// and a qf that leaves HX more than five cycles after IR fails the search.
//
// With --stall, egress_ready may be low in any cycle. TA to C2 and the two
// entries of the egress buffer are then modelled as well, and a qf that
// meets a low egress_ready from its accepting cycle on is no longer judged.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>
#include <algorithm>

static int S = 4, BUDGET = 28, LIMIT = 5, REAL = 0;
// floor charged per known qf behind HX (its HX cycle), plain and open prefix run
static int FLOOR = 0, FLOOR_OPEN = 0, UNKNOWN = 6, UNKNOWN_REST = 6, BUBBLE = 0;
static const int NOSTART = 15, EXEMPT = 14, NO_WRITE = 31, HOLD_WAIT = 16;

// Stall rules: none (egress_ready always high), ready low in a cycle in
// which the stages stop, the same with C0's side write, and the 5S budget
// for a qf accepted in such a cycle
enum Rule { RULE_NONE, RULE_READY, RULE_C0, RULE_CHARGE };
static int RULE = RULE_NONE;
static int MAX_DEPTH = 0, FILL = 0;
static bool EARLY = false, TRACE = false, BUBBLES = true;

struct Qf { bool present = false; int w = 0, st = 0, op = 0, age = 0, out = 0; };
static int charge(const Qf &q) { if (!q.present) return 0; int f = q.op ? FLOOR_OPEN : FLOOR; return std::max(q.w, f); }
static bool judged(const Qf &q) { return q.present && q.age != NOSTART && q.age != EXEMPT; }

struct State {
  bool ready = false; int cls = 0;
  Qf ir[2]; Qf ld, br, hx; int done = 0; bool pending = false; int cool = 15;
  int wait = NO_WRITE;
  // TA to C2 (bit 0 is TA), the egress port register and the skid entry
  int pipe = 0; bool port = false, skid = false;
  // C0: side write and re-read cycles, and a write placed in TA that is
  // still pending
  bool side_write = false, side_hold = false, placed = false;
};

// ----------------------------------------------------------------------------
// State key
// ----------------------------------------------------------------------------

// A qf packs into one byte: 0 when absent, else its groups, its end (plain,
// straddle, open prefix run) and its age.
static int age_index(int age) { return age == NOSTART ? LIMIT + 2 : age == EXEMPT ? LIMIT + 3 : age; }
static int age_value(int index) { return index == LIMIT + 2 ? NOSTART : index == LIMIT + 3 ? EXEMPT : index; }

static uint64_t packq(const Qf &q) {
  if (!q.present) return 0;
  int end = q.op ? 2 : q.st ? 1 : 0;
  return 1 + (q.w * 3 + end) * (LIMIT + 4) + age_index(q.age);
}
static Qf unpackq(uint64_t v) {
  Qf q; if (v == 0) return q;
  int x = int(v) - 1;
  q.present = true;
  q.age = age_value(x % (LIMIT + 4)); x /= LIMIT + 4;
  int end = x % 3; q.w = x / 3;
  q.st = end != 0; q.op = end == 2;
  return q;
}

// The five qfs take 38 bits together (190 codes each).
static const uint64_t QF_CODES = 190;

static uint64_t pack(const State &s) {
  uint64_t k = packq(s.hx);
  for (const Qf *q : {&s.br, &s.ld, &s.ir[1], &s.ir[0]}) k = k * QF_CODES + packq(*q);
  k |= uint64_t(s.done) << 38 | uint64_t(s.ready) << 41 | uint64_t(s.pending) << 42 | uint64_t(s.cls) << 43;
  k |= uint64_t(REAL == 3 ? s.wait : s.cool) << 46;
  k |= uint64_t(s.pipe) << 51 | uint64_t(s.port) << 57 | uint64_t(s.skid) << 58;
  k |= uint64_t(s.side_write) << 59 | uint64_t(s.side_hold) << 60 | uint64_t(s.placed) << 61;
  return k;
}
static State unpack(uint64_t k) {
  State s;
  uint64_t q = k & ((uint64_t(1) << 38) - 1);
  for (Qf *p : {&s.ir[0], &s.ir[1], &s.ld, &s.br}) { *p = unpackq(q % QF_CODES); q /= QF_CODES; }
  s.hx = unpackq(q);
  s.done = (k >> 38) & 7; s.ready = (k >> 41) & 1; s.pending = (k >> 42) & 1; s.cls = (k >> 43) & 7;
  if (REAL == 3) s.wait = (k >> 46) & 31;
  else s.cool = (k >> 46) & 31;
  s.pipe = (k >> 51) & 63; s.port = (k >> 57) & 1; s.skid = (k >> 58) & 1;
  s.side_write = (k >> 59) & 1; s.side_hold = (k >> 60) & 1; s.placed = (k >> 61) & 1;
  return s;
}

// ----------------------------------------------------------------------------
// One cycle
// ----------------------------------------------------------------------------

struct Input {
  bool valid = false, hold = false, low = false, side = false, request = false;
  Qf in;
};

static int worst_age = 0;
static long hx_exits = 0;
static int slots_assigned = 0;

enum Outcome { STEP_OK, STEP_LATE, STEP_BOUND };

// STEP_LATE: a judged qf leaves HX late. STEP_BOUND (with --early): a judged
// qf is so old that it cannot leave HX in time, and n holds the next state.
static int step(const State &s, const Input &x, State &n) {
  const bool hold = x.hold;
  const bool advance = !s.skid;
  bool hx_valid = s.hx.present, br_valid = s.br.present, ld_valid = s.ld.present;
  int remaining = hx_valid ? s.hx.w - s.done : 0;
  bool last_blocked = hx_valid && s.hx.st && !br_valid;
  bool leave_open = hx_valid && !last_blocked && remaining <= S;
  bool leave = hold ? (hx_valid && !last_blocked && remaining == 0) : leave_open;
  int used_here = (!hx_valid || hold || last_blocked) ? 0 : std::min(S, remaining);
  bool take_br = advance && (!hx_valid || leave);
  int pre = 0;
  if (br_valid) {
    int spare = s.br.w == 0 ? 0 : (s.br.op && s.br.w != 1) ? s.br.w - 2 : s.br.w - 1;
    bool preassign = (!hx_valid || leave_open) && !(s.br.st && !ld_valid);
    if (preassign && !hold && advance) pre = std::min(S - remaining, spare);
  }
  slots_assigned = used_here + pre;

  // A qf judged at its exit reaches ER seven cycles later while egress_ready
  // stays high, and it is no longer judged if egress_ready is low now.
  bool exit = advance && leave;
  if (exit) {
    if (judged(s.hx) && !x.low) {
      worst_age = std::max(worst_age, s.hx.age);
      if (s.hx.age > LIMIT) return STEP_LATE;
    }
    hx_exits++;
  }

  bool br_load = ld_valid && (!br_valid || take_br);
  bool ir_valid = s.ir[0].present;
  bool ld_load = ir_valid && (!ld_valid || br_load);
  int hx_left = take_br ? (br_valid ? s.br.w - pre : 0) : advance ? remaining - used_here : remaining;
  int br_next_groups = br_load ? charge(s.ld) : (br_valid && !take_br ? charge(s.br) : 0);
  bool accept = x.valid && s.ready;

  n = State();
  // IR
  Qf ir[3];
  int ir_count = 0;
  for (int i = 0; i < 2; i++) if (s.ir[i].present) ir[ir_count++] = s.ir[i];
  if (ld_load) { ir[0] = ir[1]; ir[1] = Qf(); ir_count--; }
  n.ld = ld_load ? s.ir[0] : (br_load ? Qf() : s.ld);
  n.br = br_load ? s.ld : (br_valid && !take_br ? s.br : Qf());
  n.hx = take_br ? s.br : s.hx;
  n.done = take_br ? pre : advance ? s.done + used_here : s.done;
  if (!n.hx.present) n.done = 0;
  auto bump = [](Qf &q) { if (judged(q)) q.age = std::min(q.age + 1, LIMIT + 1); };
  for (int i = 0; i < ir_count; i++) bump(ir[i]);
  bump(n.ld); bump(n.br); bump(n.hx);
  n.pending = s.pending;
  if (accept) {
    if (s.pending) {
      auto start = [](Qf &q) { if (q.present && q.age == NOSTART) q.age = 0; };
      for (int i = 0; i < ir_count; i++) start(ir[i]);
      start(n.ld); start(n.br); start(n.hx);
    }
    n.cls = x.in.out;
    Qf q = x.in; q.present = true; q.age = x.in.st ? NOSTART : 0;
    ir[ir_count++] = q;
    n.pending = x.in.st;
  }

  // Every qf taken by now meets the low egress_ready
  if (x.low) {
    auto exempt = [](Qf &q) { if (q.present) q.age = EXEMPT; };
    for (int i = 0; i < ir_count; i++) exempt(ir[i]);
    exempt(n.ld); exempt(n.br); exempt(n.hx);
  }
  for (int i = 0; i < ir_count; i++) n.ir[i] = ir[i];

  // Egress buffer, with C0's skid hold
  bool c0 = RULE == RULE_C0;
  bool skid_hold = c0 && (x.side || s.side_write);
  bool push = advance && ((s.pipe >> 5) & 1);
  bool next_valid = (s.skid && !skid_hold) || push;
  bool ready_out = !x.low;
  if (RULE != RULE_NONE) {
    n.port = ready_out ? next_valid : (s.port || next_valid);
    n.skid = skid_hold ? s.skid : ((ready_out || !s.port) ? false : (push || s.skid));
    n.pipe = advance ? (((s.pipe << 1) | int(exit)) & 63) : s.pipe;
  }
  n.side_write = c0 && x.side;
  n.side_hold = c0 && (x.side || s.side_write);
  // the write of a slot hold stays pending until TA's next advancing edge
  n.placed = c0 && (hold || (s.placed && !advance && !x.side));

  int ir_count_next = ir_count;
  int ld_next_groups = (ld_valid && !br_load) ? charge(s.ld) : 0;
  int unknown_next = (ld_load ? 1 : 0) + ir_count_next;
  // a straddling qf at HX with no qf at BR behind it idles HX for a cycle
  bool hx_next_waits = n.hx.present && n.hx.st && !n.br.present;
  int groups_ahead = hx_left + br_next_groups + ld_next_groups + UNKNOWN + UNKNOWN_REST * unknown_next + (hx_next_waits ? BUBBLE : 0);
  // n.skid is stall_next: the stages stop in the next cycle
  int budget = (RULE == RULE_CHARGE && n.skid) ? BUDGET - S : BUDGET;
  n.ready = ir_count_next <= 1 && groups_ahead <= budget;
  if ((RULE == RULE_READY || RULE == RULE_C0) && n.skid) n.ready = false;
  n.cool = (hold || (x.side && !s.placed)) ? 0 : std::min(s.cool + 1, 15);
  if (!accept) n.cls = s.cls;
  if (n.pending) {
    // a straddling qf that has left or met a stall no longer needs its
    // clock started
    bool any = false;
    for (int i = 0; i < ir_count; i++) if (ir[i].age == NOSTART) any = true;
    for (const Qf *q : {&n.ld, &n.br, &n.hx}) if (q->present && q->age == NOSTART) any = true;
    if (!any) n.pending = false;
  }

  if (REAL == 3) {
    // the wait counts every cycle, and only an advancing cycle without
    // slots places the write
    int wait = x.request ? 0 : s.wait;
    if (hold || wait == NO_WRITE || (advance && slots_assigned == 0)) n.wait = NO_WRITE;
    else n.wait = std::min(wait + 1, HOLD_WAIT);
  }

  // A qf at IR leaves HX three cycles later at the earliest, at LD two and
  // at BR one.
  if (EARLY) {
    const Qf *places[5] = {&n.ir[0], &n.ir[1], &n.ld, &n.br, &n.hx};
    const int ahead[5] = {3, 3, 2, 1, 0};
    for (int i = 0; i < 5; i++)
      if (judged(*places[i]) && places[i]->age + ahead[i] > LIMIT) return STEP_BOUND;
  }
  return STEP_OK;
}

// ----------------------------------------------------------------------------
// Stream of a violation
// ----------------------------------------------------------------------------

static const char *show(const Qf &q) {
  static char text[5][16];
  static int at = 0;
  char *t = text[at++ % 5];
  if (!q.present) snprintf(t, 16, "-");
  else if (q.age == EXEMPT || q.age == NOSTART) snprintf(t, 16, "%d%s%s/%c", q.w, q.st ? "s" : "", q.op ? "o" : "", q.age == EXEMPT ? 'x' : 'n');
  else snprintf(t, 16, "%d%s%s/%d", q.w, q.st ? "s" : "", q.op ? "o" : "", q.age);
  return t;
}

static void trace(int cycle, const State &s, const Input &x) {
  fprintf(stderr, "%3d ready %d take %d low %d hold %d stop %d | IR %s %s LD %s BR %s HX %s done %d | TA-C2 %02x port %d\n",
          cycle, s.ready, x.valid && s.ready, x.low, x.hold, s.skid, show(s.ir[0]), show(s.ir[1]), show(s.ld), show(s.br), show(s.hx),
          s.done, s.pipe, s.port);
}

// Inputs of one step, as kept with each state: the choice of qf, the C0
// side write, egress_ready low, a write request, ingress_valid, slot_hold
static uint64_t input_code(size_t c, bool side, bool low, bool request, bool valid, bool hold) {
  return (uint64_t(c) << 6) | (uint64_t(side) << 5) | (uint64_t(low) << 4) | (uint64_t(request) << 2) | (uint64_t(valid) << 1) | uint64_t(hold);
}

// One line per accepted qf, in order: the cycles with ingress_valid low
// before it is offered, the DW class of its first unit, its groups, whether
// it ends in a straddling header or an open prefix run, and the cycle after
// the first acceptance before which the specified rule (the wait charged S,
// no bubble, ready low in a cycle in which the stages stop) does not accept
// it. A gap counts only the cycles in which ready was high, so a testbench
// that offers the qf after the gap meets the same ready as the model. A
// bubble, a write request and a cycle with egress_ready low are given by
// their cycle after the first acceptance.
static bool write_stream(const char *name, int argc, char **argv,
                         const std::vector<std::pair<uint64_t, uint64_t>> &path,
                         const std::vector<Qf> *choices) {
  std::vector<Qf> qfs;
  std::vector<int> gaps, holds, lows, requests, sides;
  int cycle = 0, first_accept = -1, last_accept = -1, last_free = -1, late_age = 0;
  hx_exits = 0;
  for (size_t i = 0; i < path.size(); i++) {
    State s = unpack(path[i].first), n;
    uint64_t code = path[i].second;
    Input x;
    x.hold = code & 1; x.valid = (code >> 1) & 1; x.low = (code >> 4) & 1; x.side = (code >> 5) & 1;
    int c = code >> 6;
    if (x.valid && s.ready) x.in = choices[s.cls][c];
    if (x.hold) holds.push_back(cycle);
    if (x.low) lows.push_back(cycle);
    if (x.side) sides.push_back(cycle);
    x.request = (code >> 2) & 1;
    if (x.request) requests.push_back(cycle);
    if (x.valid && s.ready) {
      gaps.push_back(last_accept < 0 ? 0 : std::max(0, last_free - last_accept));
      qfs.push_back(x.in);
      qfs.back().out = s.cls;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
    } else if (s.ready) {
      last_free = cycle;
    }
    int outcome = step(s, x, n);
    if (TRACE) trace(cycle, s, x);
    if (outcome == STEP_LATE) late_age = s.hx.age;
    cycle++;
    if (outcome != STEP_BOUND) continue;

    // Idle inputs with egress_ready high until the qf leaves HX
    EARLY = false;
    for (int more = 0; more < 64; more++, cycle++) {
      State m;
      Input idle;
      idle.hold = REAL == 3 && n.wait == HOLD_WAIT && !n.skid;
      if (idle.hold) holds.push_back(cycle);
      if (TRACE) trace(cycle, n, idle);
      if (step(n, idle, m) == STEP_LATE) { late_age = n.hx.age; break; }
      n = m;
    }
    if (late_age == 0) { fprintf(stderr, "the late qf does not leave HX\n"); return false; }
  }
  long late_qf = hx_exits;
  if (first_accept < 0) { fprintf(stderr, "the stream holds no qf\n"); return false; }

  // Replay under the specified rule, with egress_ready low in the same
  // cycles after the first acceptance
  std::vector<int> accepted;
  int saved_bubble = BUBBLE, saved_rule = RULE;
  BUBBLE = S;
  if (RULE != RULE_NONE) RULE = RULE_READY;
  EARLY = false;
  State s;
  int offer = 0, first = -1;
  for (int t = 0; t < 64 * int(qfs.size()) + 64 && accepted.size() < qfs.size(); t++) {
    State n;
    Input x;
    x.valid = t >= offer;
    bool take = x.valid && s.ready;
    if (take) {
      x.in = qfs[accepted.size()];
      x.in.out = accepted.size() + 1 < qfs.size() ? qfs[accepted.size() + 1].out : 0;
    }
    // the same cycle of the searched stream
    int at = first >= 0 ? t - first + first_accept : t;
    x.low = std::find(lows.begin(), lows.end(), at) != lows.end();
    x.request = REAL == 3 && s.wait == NO_WRITE && std::find(requests.begin(), requests.end(), at) != requests.end();
    x.hold = REAL == 3 && s.wait == HOLD_WAIT && !s.skid;
    if (step(s, x, n) != STEP_OK) { fprintf(stderr, "the specified rule breaks the stream\n"); return false; }
    if (take) {
      if (first < 0) first = t;
      accepted.push_back(t);
      if (accepted.size() < qfs.size()) offer = t + 1 + gaps[accepted.size()];
    }
    s = n;
  }
  BUBBLE = saved_bubble;
  RULE = saved_rule;
  if (accepted.size() != qfs.size()) { fprintf(stderr, "the specified rule does not take the stream\n"); return false; }

  FILE *out = fopen(name, "w");
  if (!out) { perror(name); return false; }
  fprintf(out, "# Generated by: throttle_search");
  for (int i = 1; i < argc; i++) fprintf(out, " %s", argv[i]);
  fprintf(out, "\n# qf GAP START GROUPS STRADDLE OPEN ACCEPT\n");
  for (size_t i = 0; i < qfs.size(); i++)
    fprintf(out, "qf %d %d %d %d %d %d\n", gaps[i], qfs[i].out, qfs[i].w, qfs[i].st, qfs[i].op, accepted[i] - accepted[0]);
  for (int at : requests) fprintf(out, "request %d\n", at - first_accept);
  for (int at : holds) fprintf(out, "hold %d\n", at - first_accept);
  for (int at : sides) fprintf(out, "side %d\n", at - first_accept);
  for (int at : lows) fprintf(out, "egress_low %d\n", at - first_accept);
  fprintf(out, "late %ld %d\n", late_qf, late_age);
  fclose(out);
  return true;
}

int main(int argc, char **argv) {
  // Options ahead of the arguments
  //   --stall=RULE   ready, c0 or charge (see Rule)
  //   --depth=N      stop after N cycles
  //   --fill=N       one-group qfs back to back in the first N cycles, which
  //                  fill TA to ER ahead of the searched inputs
  //   --early        stop at a qf that can no longer leave HX in time
  //   --groups=LIST  only qfs of the listed group counts, as digits
  //   --plain        no straddling qf
  //   --no-bubble    no table write
  //   --trace        the cycles of a violation on stderr
  const char *rule_names[] = {"none", "ready", "c0", "charge"};
  int first_arg = 1, group_mask = 127;
  bool plain_only = false;
  for (; first_arg < argc && strncmp(argv[first_arg], "--", 2) == 0; first_arg++) {
    const char *a = argv[first_arg];
    if (strncmp(a, "--stall=", 8) == 0) {
      RULE = -1;
      for (int r = 0; r < 4; r++) if (strcmp(a + 8, rule_names[r]) == 0) RULE = r;
      if (RULE < 0) { fprintf(stderr, "unknown stall rule %s\n", a + 8); return 2; }
    } else if (strncmp(a, "--depth=", 8) == 0) {
      MAX_DEPTH = atoi(a + 8);
    } else if (strncmp(a, "--fill=", 7) == 0) {
      FILL = atoi(a + 7);
    } else if (strcmp(a, "--early") == 0) {
      EARLY = true;
    } else if (strncmp(a, "--groups=", 9) == 0) {
      group_mask = 0;
      for (const char *g = a + 9; *g; g++) if (*g >= '0' && *g <= '6') group_mask |= 1 << (*g - '0');
    } else if (strcmp(a, "--plain") == 0) {
      plain_only = true;
    } else if (strcmp(a, "--trace") == 0) {
      TRACE = true;
    } else if (strcmp(a, "--no-bubble") == 0) {
      BUBBLES = false;
    } else {
      fprintf(stderr, "unknown option %s\n", a);
      return 2;
    }
  }
  const int nargs = argc - first_arg;
  char **args = argv + first_arg - 1;

  // Arguments: slots, budget, group limits (1), floor, open-run floor, charge
  // of the new qf, table size (log2), charge of other undecoded qfs, charge
  // of a waiting straddle, and a file for the stream of a violation
  if (nargs > 0) S = atoi(args[1]);
  if (nargs > 1) BUDGET = atoi(args[2]);
  if (nargs > 2) REAL = atoi(args[3]);
  if (nargs > 3) FLOOR = atoi(args[4]);
  if (nargs > 4) FLOOR_OPEN = atoi(args[5]);
  if (nargs > 5) UNKNOWN = atoi(args[6]);
  if (nargs > 7) UNKNOWN_REST = atoi(args[8]);
  if (nargs > 8) BUBBLE = atoi(args[9]);
  if (RULE == RULE_C0 && REAL == 3) { fprintf(stderr, "the C0 side write is modelled with group limits 0 to 2 only\n"); return 2; }
  // A qf whose first unit starts at DW c holds at most (15 - c) / 3 + 1
  // groups, and the qf after it starts at DW c + 3w - 16 or later. Starts are
  // tracked in the classes 0, 1, 2, 3 and 4 or more.
  // Group limits 2 keep only the qfs that a link layer can send: a last
  // header that does not straddle ends within the qf, the header after an
  // open prefix run takes at least DW 0 to 2 of the next qf, and a qf with no
  // group start is carried into the next only from inside a long TLP.
  // Group limits 3 add the write scheduler's rule to these: a bubble comes
  // only 16 cycles after a write request, if every advancing cycle since
  // has assigned a slot. Otherwise a bubble may fall in any advancing cycle,
  // at most once in 16.
  // In C0 a write may instead be pending in a stalled cycle, which starts
  // its side write there, and a write placed by a bubble is still pending
  // in the cycle after it.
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
            if (!(group_mask >> w & 1) || (plain_only && st)) continue;
            Qf q; q.w = w; q.st = st; q.op = op; q.out = out; choices[c].push_back(q);
          }
  size_t fill_choice = 0;
  while (fill_choice < choices[0].size()) {
    const Qf &q = choices[0][fill_choice];
    if (q.w == 1 && !q.st && q.out == 0) break;
    fill_choice++;
  }
  if (FILL > 0 && fill_choice == choices[0].size()) { fprintf(stderr, "--fill needs qfs of one group\n"); return 2; }

  // visited set: open addressing on key + 1, BFS by layers
  const int cap_bits = nargs > 6 ? atoi(args[7]) : 30;
  const uint64_t cap = uint64_t(1) << cap_bits;
  std::vector<uint64_t> table(cap, 0);
  uint64_t stored = 0;

  // With a stream file, each state also keeps the slot of the state before
  // it and the input that led there, in another table of the same size.
  const char *stream_file = nargs > 9 ? args[10] : nullptr;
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
  char setting[160];
  snprintf(setting, sizeof setting, "S=%d budget=%d floor=%d floor_open=%d unknown=%d/%d bubble=%d real=%d stall=%s",
           S, BUDGET, FLOOR, FLOOR_OPEN, UNKNOWN, UNKNOWN_REST, BUBBLE, REAL, rule_names[RULE]);
  State init; uint64_t k0 = pack(init);
  std::vector<uint64_t> layer{k0}, next;
  insert(k0, ROOT);
  int depth = 0;
  const bool stalls = RULE != RULE_NONE;
  while (!layer.empty() && (MAX_DEPTH == 0 || depth < MAX_DEPTH)) {
    next.clear();
    for (uint64_t k : layer) {
      State s = unpack(k);
      uint64_t here = stream_file ? slot_of(k) : 0;
      bool advance = !s.skid;
      bool forced = REAL == 3 && s.wait == HOLD_WAIT && advance;
      // C0: a stalled cycle starts a side write for a write still pending
      // from a bubble, or for a new one
      bool side_free = RULE == RULE_C0 && !advance && !s.side_hold;
      int side_first = side_free && s.placed ? 1 : 0;
      int side_last = side_free && (s.placed || (BUBBLES && s.cool == 15)) ? 1 : 0;
      // A low egress_ready with the port register empty stops nothing and
      // only takes qfs out of the rule, so it is left out.
      const bool free = depth >= FILL;
      const bool low_free = free && stalls && s.port;
      const bool write_free = BUBBLES && s.cool == 15;
      for (int request = 0; request <= (BUBBLES && REAL == 3 && s.wait == NO_WRITE ? 1 : 0); request++)
      for (int hold = forced; hold <= (REAL == 3 ? forced : (free && write_free && advance)); hold++)
      for (int side = side_first; side <= side_last; side++)
      for (int low = 0; low <= (low_free ? 1 : 0); low++)
        for (int valid = free ? 0 : 1; valid <= 1; valid++) {
          size_t nc = (valid && s.ready) ? (free ? choices[s.cls].size() : 1) : 1;
          for (size_t c = 0; c < nc; c++) {
            State n;
            Input x;
            size_t choice = free ? c : fill_choice;
            x.valid = valid; x.hold = hold; x.low = low; x.side = side; x.request = request;
            if (valid && s.ready) x.in = choices[s.cls][choice];
            uint64_t input = input_code(choice, side, low, request, valid, hold);
            if (step(s, x, n) != STEP_OK) {
              printf("%s: VIOLATION (age > %d) at depth %d after %llu states\n", setting, LIMIT, depth, (unsigned long long)stored);
              if (stream_file) {
                std::vector<std::pair<uint64_t, uint64_t>> path{{k, input}};
                for (uint64_t at = here; parent[at] != ROOT; at = parent[at] >> 16)
                  path.push_back({table[parent[at] >> 16] - 1, parent[at] & 0xFFFF});
                std::reverse(path.begin(), path.end());
                if (!write_stream(stream_file, argc, argv, path, choices)) return 2;
              }
              return 1;
            }
            uint64_t nk = pack(n);
            if (insert(nk, (here << 16) | input)) next.push_back(nk);
          }
        }
      if (stored > cap / 10 * 7) { printf("%s: table full at %llu states (depth %d)\n", setting, (unsigned long long)stored, depth); return 2; }
    }
    layer.swap(next);
    depth++;
    fprintf(stderr, "depth %d states %llu frontier %zu\n", depth, (unsigned long long)stored, layer.size());
  }
  if (!layer.empty()) {
    printf("%s: NOT FINISHED, no violation to depth %d in %llu states (frontier %zu), worst age at HX exit %d\n", setting, depth, (unsigned long long)stored, layer.size(), worst_age);
    return 3;
  }
  printf("%s: no violation in %llu states (BFS depth %d), worst age at HX exit %d\n", setting, (unsigned long long)stored, depth, worst_age);
  return 0;
}
