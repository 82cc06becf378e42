#include "Vtb_pipe.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

typedef unsigned __int128 u128;

static const uint64_t MASK40 = (1ull << 40) - 1;
static const int PIPE_ID = 2;
static const int FIFO_DEPTH = 8;

enum { IU_NONE = 0, IU_CMND = 1, IU_XFER_RDY = 2, IU_DATA = 3, IU_RSP = 4, IU_ABTS = 5 };

static uint8_t fold64(uint64_t v) {
  uint8_t r = 0;
  for (int i = 0; i < 8; i++) r ^= (v >> (8 * i)) & 0xff;
  return r;
}

static uint8_t fold48(uint64_t v) {
  uint8_t r = 0;
  for (int i = 0; i < 6; i++) r ^= (v >> (8 * i)) & 0xff;
  return r;
}

struct Desc {
  int iu = IU_NONE;
  int link = 0;
  uint64_t key = 0;
  uint8_t xi = 0;
  uint64_t tag = 0;
  uint8_t ci = 0;
  uint32_t length = 0;
  uint64_t stamp = 0;
  int epoch = 0;
};

struct Item {
  bool aging = false;
  Desc d;
  int way = 0;
  uint64_t now = 0;
  bool running = false;
  int epoch = 0;
};

struct Expect {
  bool record_valid = false;
  u128 record = 0;
  bool statistic_valid = false;
  int statistic = 0;
};

// sequential rules of the interface specification, one descriptor at a time
class Model {
 public:
  struct Ctx {
    int link;
    uint64_t start;
    uint32_t expected;
    uint32_t transferred;
    int epoch;
  };
  struct Exchange {
    bool valid;
    uint64_t key;
    Ctx ctx;
    uint64_t command;
    int command_set;
  };
  struct Command {
    uint64_t tag;
    uint64_t id;
  };

  Exchange x[256][2];
  std::vector<Command> c[256];
  uint64_t next_id = 1;
  uint32_t threshold[8] = {};
  std::string error;

  // removals by untracked commands, and the IUs of the removed key in the next retires
  uint64_t removals = 0;
  uint64_t replaced_entries = 0;
  uint64_t removed_key = 0;
  int since_removal = 1000;
  uint64_t followers[6] = {};

  void reset() {
    memset(x, 0, sizeof(x));
    for (auto& v : c) v.clear();
  }

  bool paired(const Exchange& e) const {
    for (auto& k : c[e.command_set])
      if (k.id == e.command) return true;
    return false;
  }

  void remove_command(int set, uint64_t id) {
    for (size_t i = 0; i < c[set].size(); i++)
      if (c[set][i].id == id) {
        c[set].erase(c[set].begin() + i);
        return;
      }
  }

  static u128 exchange_record(int kind, int link, bool restart, uint64_t key, uint64_t elapsed, uint32_t transferred) {
    u128 r = 0;
    r |= (u128)(kind & 0xf);
    r |= (u128)PIPE_ID << 4;
    r |= (u128)(link & 7) << 7;
    r |= (u128)(restart ? 1 : 0) << 10;
    r |= (u128)(key & 0xffff) << 16;
    r |= (u128)((key >> 40) & 0xffffff) << 32;
    r |= (u128)(elapsed & MASK40) << 56;
    r |= (u128)transferred << 96;
    return r;
  }

  static u128 command_record(int kind, int link, bool table_exchange, bool table_command, const Desc& d) {
    uint64_t command_id = ((d.tag & 0xff) << 8) | (uint8_t)(d.ci ^ fold48(d.tag));
    u128 r = 0;
    r |= (u128)(kind & 0xf);
    r |= (u128)PIPE_ID << 4;
    r |= (u128)(link & 7) << 7;
    r |= (u128)(table_exchange ? 1 : 0) << 10;
    r |= (u128)(table_command ? 1 : 0) << 11;
    r |= (u128)(d.key & 0xffff) << 16;
    r |= (u128)((d.key >> 40) & 0xffffff) << 32;
    r |= (u128)command_id << 56;
    r |= (u128)((d.tag >> 8) & 0xffff) << 72;
    r |= (u128)((d.key >> 16) & 0xffffff) << 88;
    return r;
  }

  Expect step(const Item& it, int rtl_way, bool rtl_tracked, uint64_t rtl_key) {
    Expect e;
    since_removal++;
    if (!it.aging && it.d.key == removed_key && since_removal <= 5) followers[since_removal]++;
    if (it.aging) {
      int index = it.d.xi;
      Exchange& entry = x[index][it.way];
      if (entry.valid) {
        if (rtl_key != entry.key) error = "aging slot read a different key";
        uint64_t age = (it.now - entry.ctx.start) & MASK40;
        uint32_t limit = threshold[entry.ctx.link];
        if (it.running && limit != 0 && age > limit) {
          e.record_valid = true;
          e.record = exchange_record(2, entry.ctx.link, entry.ctx.epoch != it.epoch, entry.key, age, entry.ctx.transferred);
          if (paired(entry)) remove_command(entry.command_set, entry.command);
          entry.valid = false;
        }
      }
      return e;
    }
    const Desc& d = it.d;
    if (d.iu == IU_CMND) {
      int match = -1;
      for (int w = 0; w < 2; w++)
        if (x[d.xi][w].valid && x[d.xi][w].key == d.key) match = w;
      int command_match = -1;
      for (size_t i = 0; i < c[d.ci].size(); i++)
        if (c[d.ci][i].tag == d.tag) command_match = (int)i;
      bool exchange_full = match < 0 && x[d.xi][0].valid && x[d.xi][1].valid;
      bool command_full = command_match < 0 && c[d.ci].size() == 2;
      if (exchange_full || command_full) {
        if (rtl_tracked) error = "command tracked although a set is full";
        e.record_valid = true;
        e.record = command_record(5, d.link, exchange_full, command_full, d);
        if (match >= 0) {
          if (paired(x[d.xi][match])) remove_command(x[d.xi][match].command_set, x[d.xi][match].command);
          x[d.xi][match].valid = false;
          removals++;
          removed_key = d.key;
          since_removal = 0;
        }
        return e;
      }
      if (!rtl_tracked) error = "command not tracked";
      if (match >= 0 || command_match >= 0) {
        e.record_valid = true;
        e.record = command_record(4, d.link, match >= 0, command_match >= 0, d);
      }
      // the replaced exchange's command entry goes in the same step, after the lookups
      if (match >= 0) {
        if (rtl_way != match && x[d.xi][rtl_way].valid) error = "reuse placed into a valid way";
        if (paired(x[d.xi][match])) {
          remove_command(x[d.xi][match].command_set, x[d.xi][match].command);
          replaced_entries++;
        }
        if (rtl_way != match) x[d.xi][match].valid = false;
      } else if (x[d.xi][rtl_way].valid) {
        error = "new exchange placed into a valid way";
      }
      command_match = -1;
      for (size_t i = 0; i < c[d.ci].size(); i++)
        if (c[d.ci][i].tag == d.tag) command_match = (int)i;
      if (command_match >= 0) c[d.ci].erase(c[d.ci].begin() + command_match);
      uint64_t id = next_id++;
      c[d.ci].push_back({d.tag, id});
      Exchange& n = x[d.xi][rtl_way];
      n.valid = true;
      n.key = d.key;
      n.ctx = {d.link, d.stamp & MASK40, d.length, 0, d.epoch};
      n.command = id;
      n.command_set = d.ci;
      return e;
    }
    if (d.iu == IU_NONE) return e;
    int hit = -1;
    for (int w = 0; w < 2; w++)
      if (x[d.xi][w].valid && x[d.xi][w].key == d.key) hit = w;
    if (hit < 0) {
      e.statistic_valid = true;
      e.statistic = (1 << 3) | d.link;
      return e;
    }
    Exchange& entry = x[d.xi][hit];
    if (!paired(entry)) {
      e.statistic_valid = true;
      e.statistic = (1 << 4) | d.link;
      return e;
    }
    if (d.iu == IU_DATA) entry.ctx.transferred += d.length;
    if (d.iu == IU_RSP || d.iu == IU_ABTS) {
      e.record_valid = true;
      uint64_t elapsed = (d.stamp - entry.ctx.start) & MASK40;
      e.record = exchange_record(d.iu == IU_RSP ? 1 : 3, entry.ctx.link, entry.ctx.epoch != d.epoch, entry.key, elapsed, entry.ctx.transferred);
      remove_command(entry.command_set, entry.command);
      entry.valid = false;
    }
    return e;
  }
};

struct Template {
  uint64_t key;
  uint8_t xi;
  uint64_t tag;
  uint8_t ci;
};

static std::mt19937_64 rng;

static uint64_t pick(uint64_t n) { return rng() % n; }

static Template make_template(const std::vector<uint8_t>& xsets, const std::vector<uint8_t>& csets, int spread) {
  static const uint32_t initiators[] = {0x010203, 0x0a0b0c, 0x111111, 0x2a0001};
  static const uint32_t targets[] = {0x202020, 0x303030, 0x404142};
  Template t;
  uint64_t initiator = initiators[pick(spread ? 4 : 2)];
  uint64_t target = targets[pick(spread ? 3 : 2)];
  uint64_t ox_high = spread ? pick(256) : pick(3);
  uint8_t xi = xsets[pick(xsets.size())];
  uint64_t partial = (initiator << 40) | (target << 16) | (ox_high << 8);
  uint64_t ox_low = xi ^ fold64(partial);
  t.key = partial | ox_low;
  t.xi = xi;
  uint64_t sq = 1 + pick(spread ? 4 : 2);
  uint64_t command_high = spread ? pick(256) : pick(3);
  t.tag = (initiator << 24) | (sq << 8) | command_high;
  t.ci = csets[pick(csets.size())];
  return t;
}

struct Bench {
  Vtb_pipe* top;
  Model model;
  uint64_t cycle = 0;
  uint64_t now = 1000;
  bool running = true;
  int epoch = 0;
  std::deque<Desc> accepted;
  std::deque<Item> admitted;
  Expect expect;
  int fifo = 0;
  uint64_t records = 0;
  uint64_t statistics = 0;
  uint64_t accepts = 0;
  uint64_t aging_slots = 0;
  uint64_t cleanup_slots = 0;
  uint64_t cleanup_frees = 0;
  uint64_t holds = 0;
  uint64_t stall_credit = 0;
  uint64_t stall_cache = 0;
  uint64_t stall_queue = 0;
  uint64_t errors = 0;
  int window_phase = 5;
  int position = 0;
  int window_position = -1;
  bool window_taken = false;
  bool window_credit = false;
  uint64_t skipped = 0;
  int drain_mode = 0;
  bool last_accept = false;
  bool trace = getenv("TRACE") != nullptr;

  void set_request(const Desc& d, bool valid) {
    top->request_valid = valid;
    top->request_iu = d.iu;
    top->request_link = d.link;
    top->request_key = d.key;
    top->request_exchange_index = d.xi;
    top->request_tag = d.tag;
    top->request_command_index = d.ci;
    top->request_length = d.length;
    top->request_stamp = d.stamp & MASK40;
  }

  void report(const char* what) {
    if (errors < 10) fprintf(stderr, "cycle %llu: %s\n", (unsigned long long)cycle, what);
    errors++;
  }

  static u128 read_record(Vtb_pipe* t) {
    u128 r = 0;
    for (int i = 3; i >= 0; i--) r = (r << 32) | t->record[i];
    return r;
  }

  void do_reset(int length) {
    for (int i = 0; i < length; i++) {
      top->reset = 1;
      top->request_valid = pick(2);
      top->credit_return = 0;
      tick_raw();
    }
    top->reset = 0;
    model.reset();
    accepted.clear();
    admitted.clear();
    expect = Expect();
    fifo = 0;
  }

  void tick_raw() {
    window_position = -1;
    top->age_window_start = window_phase == 0;
    top->age_position = position;
    top->now = now & MASK40;
    top->time_running = running;
    top->epoch = epoch;
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    advance_time();
  }

  void advance_time() {
    cycle++;
    if (cycle % 4 == 0 && running) now++;
    if (window_phase == 0) position = (position + 1) & 511;
    window_phase = (window_phase + 1) % 16;
  }

  // one cycle: inputs are already set on top
  void tick(int credit) {
    top->age_window_start = window_phase == 0;
    top->age_position = position;
    top->now = now & MASK40;
    top->time_running = running;
    top->epoch = epoch;
    top->credit_return = credit;
    top->clk = 0;
    top->eval();

    // outputs of the previous edge
    bool record_valid = top->record_valid;
    u128 record = read_record(top);
    if (record_valid != expect.record_valid || (record_valid && record != expect.record)) {
      char text[256];
      snprintf(text, sizeof text, "record mismatch: got %d %016llx%016llx expected %d %016llx%016llx", record_valid,
               (unsigned long long)(record >> 64), (unsigned long long)record, expect.record_valid,
               (unsigned long long)(expect.record >> 64), (unsigned long long)expect.record);
      report(text);
    }
    if (top->statistic_valid != expect.statistic_valid || (top->statistic_valid && top->statistic != expect.statistic)) {
      char text[128];
      snprintf(text, sizeof text, "statistic mismatch: got %d %02x expected %d %02x", top->statistic_valid, top->statistic,
               expect.statistic_valid, expect.statistic);
      report(text);
    }
    if (record_valid) {
      records++;
      fifo++;
      if (fifo > FIFO_DEPTH) report("record FIFO overflow");
    }
    if (top->statistic_valid) statistics++;
    fifo -= credit;
    if (fifo < 0) report("bench returned more credits than records");

    // retire in the model
    expect = Expect();
    if (top->probe_retire) {
      if (admitted.empty()) {
        report("retire without an admitted item");
      } else {
        Item it = admitted.front();
        admitted.pop_front();
        if (!it.aging && top->probe_retire_key != it.d.key) report("retire order differs");
        model.error.clear();
        expect = model.step(it, top->probe_retire_way, top->probe_retire_tracked, top->probe_retire_key);
        if (trace)
          fprintf(stderr, "%llu retire %s iu %d xi %02x key %016llx ci %02x way %d tracked %d -> rec %d stat %d %02x\n",
                  (unsigned long long)cycle, it.aging ? "aging" : "desc", it.d.iu, it.d.xi, (unsigned long long)it.d.key, it.d.ci,
                  top->probe_retire_way, top->probe_retire_tracked, expect.record_valid, expect.statistic_valid, expect.statistic);
        if (!model.error.empty()) report(model.error.c_str());
      }
    }

    // aging slot: taken once in its own window, with the position of the window's first cycle, and never
    // skipped when a record credit was free in any cycle of its window
    if (window_phase == 0) {
      if (window_position >= 0 && !window_taken) {
        skipped++;
        if (window_credit) report("aging slot skipped although a record credit was free in its window");
      }
      window_position = position;
      window_taken = false;
      window_credit = false;
    }
    if (window_position >= 0 && !window_taken && top->probe_credit) window_credit = true;
    if (top->probe_aging_inject) {
      if (window_position < 0 || window_taken || (int)top->probe_aging_position != window_position)
        report("aging slot outside its window or with another position");
      window_taken = true;
    } else if (window_phase == 15 && window_position >= 0 && !window_taken && top->probe_credit) {
      report("aging slot not taken in the last cycle of its window although a credit was free");
    }

    // admission in the model's order
    if (top->probe_stall & 8) {
      if (top->probe_stall & 4) stall_credit++;
      if (top->probe_stall & 2) stall_cache++;
      if (top->probe_stall & 1) stall_queue++;
    }
    if (top->probe_cleanup_enter) cleanup_slots++;
    if (top->probe_cleanup_free) cleanup_frees++;
    if (top->probe_hold) {
      holds++;
      if (trace) fprintf(stderr, "%llu hold\n", (unsigned long long)cycle);
    }
    if (top->probe_head_advance) {
      if (accepted.empty()) {
        report("head advanced with nothing accepted");
      } else {
        Desc d = accepted.front();
        accepted.pop_front();
        if (d.iu != IU_NONE) {
          Item it;
          it.d = d;
          admitted.push_back(it);
        }
      }
    }
    if (top->probe_aging_inject) {
      Item it;
      it.aging = true;
      it.d.xi = top->probe_aging_position & 255;
      it.way = top->probe_aging_position >> 8;
      it.now = now & MASK40;
      it.running = running;
      it.epoch = epoch;
      admitted.push_back(it);
      aging_slots++;
    }
    last_accept = top->request_valid && top->request_ready;
    if (last_accept) {
      Desc d;
      d.iu = top->request_iu;
      d.link = top->request_link;
      d.key = top->request_key;
      d.xi = top->request_exchange_index;
      d.tag = top->request_tag;
      d.ci = top->request_command_index;
      d.length = top->request_length;
      d.stamp = top->request_stamp;
      d.epoch = epoch;
      accepted.push_back(d);
      accepts++;
    }

    top->clk = 1;
    top->eval();
    advance_time();
  }

  int credit_for_cycle() {
    int want;
    if (drain_mode == 0) {
      want = 2;
    } else if (drain_mode == 1) {
      want = pick(3);
    } else {
      want = 0;
    }
    if (want > fifo) want = fifo;
    return want;
  }
};

static Desc make_desc(const Template& t, int iu, uint64_t stamp) {
  Desc d;
  d.iu = iu;
  d.link = pick(8);
  d.key = t.key;
  d.xi = t.xi;
  d.tag = t.tag;
  d.ci = t.ci;
  d.length = pick(10) == 0 ? (uint32_t)(0xffffff00u + pick(256)) : (uint32_t)(1 + pick(4096));
  d.stamp = stamp;
  return d;
}

static int random_iu() {
  int r = pick(100);
  if (r < 25) return IU_CMND;
  if (r < 35) return IU_XFER_RDY;
  if (r < 65) return IU_DATA;
  if (r < 82) return IU_RSP;
  if (r < 92) return IU_ABTS;
  if (r < 95) return IU_NONE;
  return IU_NONE;
}

// random traffic with heavy reuse on few keys and few sets
static int run_random(Bench& b, uint64_t cycles, int spread) {
  std::vector<uint8_t> xsets;
  std::vector<uint8_t> csets;
  bool dense = spread == 2;
  if (dense) spread = 0;
  int sets = spread ? 24 : (dense ? 1 + pick(2) : 2 + pick(2));
  for (int i = 0; i < sets; i++) xsets.push_back(pick(256));
  for (int i = 0; i < (spread ? 24 : (dense ? 1 : 2 + (int)pick(2))); i++) csets.push_back(pick(256));
  std::vector<Template> templates;
  int count = spread ? 48 : (dense ? 3 + pick(3) : 6 + pick(6));
  for (int i = 0; i < count; i++) templates.push_back(make_template(xsets, csets, spread));
  static const uint32_t limits[] = {0, 0, 40, 120, 400, 3000, 1, 0xffffffffu};
  for (int l = 0; l < 8; l++) b.model.threshold[l] = limits[pick(8)];
  for (int i = 0; i < 8; i++) b.top->age_threshold[i] = b.model.threshold[i];
  if (pick(2)) b.now = MASK40 - 3000 - pick(3000);

  b.do_reset(2);
  Desc pending;
  bool have = false;
  int valid_rate = 50 + pick(51);
  uint64_t phase_end = 0;
  for (uint64_t i = 0; i < cycles && b.errors == 0; i++) {
    if (i >= phase_end) {
      b.drain_mode = pick(4) == 0 ? 2 : (int)pick(2);
      valid_rate = (dense || pick(4) == 0) ? 100 : 40 + pick(61);
      phase_end = i + 50 + pick(400);
    }
    if (pick(3000) == 0) {
      b.do_reset(1 + pick(20));
      have = false;
      continue;
    }
    if (pick(500) == 0) b.running = !b.running;
    if (pick(700) == 0) b.epoch = (b.epoch + 1) & 3;
    if (pick(200) == 0) templates[pick(templates.size())] = make_template(xsets, csets, spread);
    if (!have || pick(8) == 0) {
      int iu = random_iu();
      if (dense && pick(3) == 0) iu = pick(2) ? IU_CMND : IU_RSP;
      pending = make_desc(templates[pick(templates.size())], iu, b.now - pick(8));
      have = true;
    }
    bool valid = (int)pick(100) < valid_rate;
    b.set_request(pending, valid);
    b.tick(b.credit_for_cycle());
    if (b.last_accept) have = false;
  }
  return b.errors ? 1 : 0;
}

// sustained traffic: every cycle valid, credits returned at once, no aging reports
struct Exchange {
  Template t;
  int remaining = 0;
  bool started = false;
  bool write = false;
};

static Template random_template() {
  Template t;
  uint64_t initiator = pick(1 << 24);
  uint64_t target = pick(1 << 24);
  uint64_t ox_id = pick(1 << 16);
  t.key = (initiator << 40) | (target << 16) | ox_id;
  t.xi = fold64(t.key);
  uint64_t command_id = pick(1 << 16);
  t.tag = (initiator << 24) | (pick(1 << 16) << 8) | (command_id >> 8);
  t.ci = (command_id & 0xff) ^ fold48(t.tag);
  return t;
}

static Desc next_frame(Exchange& e, uint64_t stamp, int link, int frames) {
  int iu;
  if (!e.started) {
    e.started = true;
    e.write = pick(2);
    e.remaining = frames;
    iu = IU_CMND;
  } else if (e.write) {
    e.write = false;
    iu = IU_XFER_RDY;
  } else if (e.remaining > 0) {
    e.remaining--;
    iu = IU_DATA;
  } else {
    Desc d = make_desc(e.t, IU_RSP, stamp);
    d.link = link;
    e.started = false;
    Template old = e.t;
    e.t = random_template();
    if (pick(2)) {
      e.t.key = old.key;
      e.t.xi = old.xi;
    }
    return d;
  }
  Desc d = make_desc(e.t, iu, stamp);
  d.link = link;
  d.length = 2048;
  return d;
}

// four link directions, each sending whole sequences of one of its exchanges, interleaved cycle by cycle
struct Stream {
  int current = 0;
  int left = 0;
};

static int choose(std::vector<Stream>& streams, int exchanges) {
  int per_stream = exchanges / (int)streams.size();
  int k = pick(streams.size());
  Stream& s = streams[k];
  if (s.left == 0) {
    s.current = k * per_stream + pick(per_stream);
    s.left = 1 + pick(16);
  }
  s.left--;
  return s.current;
}

static int run_sustained(Bench& b, uint64_t cycles, int exchanges, bool interleaved, bool streamed = false) {
  for (int i = 0; i < 8; i++) b.top->age_threshold[i] = 0;
  for (int l = 0; l < 8; l++) b.model.threshold[l] = 0;
  b.do_reset(2);
  b.drain_mode = 0;
  std::vector<Exchange> active(exchanges);
  for (auto& e : active) e.t = random_template();
  Desc pending;
  bool have = false;
  int turn = 0;
  int opened = 0;
  std::vector<Stream> streams(4);
  uint64_t warm = cycles / 4;
  while (b.window_phase != 0) b.tick(b.credit_for_cycle());
  uint64_t start_cycle = 0;
  uint64_t start_accepts = 0;
  uint64_t start_holds = 0;
  for (uint64_t i = 0; b.errors == 0; i++) {
    if (!have) {
      int k;
      if (interleaved) {
        k = opened < exchanges ? opened++ : turn;
        turn = (turn + 1) % exchanges;
      } else if (streamed) {
        k = choose(streams, exchanges);
      } else {
        k = pick(exchanges);
      }
      int frames = interleaved ? 1000000 : 2 + pick(63);
      pending = next_frame(active[k], b.now, k % 2, frames);
      have = true;
    }
    if (i == warm) {
      while (b.window_phase != 0) {
        b.set_request(pending, true);
        b.tick(b.credit_for_cycle());
        if (b.last_accept) have = false;
        if (!have) {
          int k = interleaved ? turn : (streamed ? choose(streams, exchanges) : (int)pick(exchanges));
          if (interleaved) turn = (turn + 1) % exchanges;
          pending = next_frame(active[k], b.now, k % 2, interleaved ? 1000000 : 2 + pick(63));
          have = true;
        }
      }
      start_cycle = b.cycle;
      start_accepts = b.accepts;
      start_holds = b.holds;
    }
    if (i > warm && b.window_phase == 0 && b.cycle - start_cycle >= cycles - warm) break;
    b.set_request(pending, true);
    b.tick(b.credit_for_cycle());
    if (b.last_accept) have = false;
  }
  uint64_t measured = b.cycle - start_cycle;
  printf("stall cycles over the whole run: credit %llu cache %llu queue %llu\n", (unsigned long long)b.stall_credit,
         (unsigned long long)b.stall_cache, (unsigned long long)b.stall_queue);
  printf("FIGURE pipe_desc_per_cycle %s %d exchanges: %.6f (%llu accepted in %llu cycles, %llu windows, hold cycles %llu)\n",
         interleaved ? "interleaved" : (streamed ? "streams" : "sequences"), exchanges, (double)(b.accepts - start_accepts) / measured,
         (unsigned long long)(b.accepts - start_accepts), (unsigned long long)measured, (unsigned long long)(measured / 16),
         (unsigned long long)(b.holds - start_holds));
  return b.errors ? 1 : 0;
}

// directed sequences: keys placed into chosen sets, each descriptor sent when the previous one was accepted
static uint64_t key_in(uint8_t set, uint64_t n) {
  uint64_t partial = (0x0a0b0cull << 40) | (0x303030ull << 16) | ((n & 0xff) << 8);
  return partial | (uint8_t)(set ^ fold64(partial));
}

static Desc directed(int iu, uint64_t key, uint64_t tag, uint8_t ci, uint64_t stamp) {
  Desc d;
  d.iu = iu;
  d.link = 1;
  d.key = key;
  d.xi = fold64(key);
  d.tag = tag;
  d.ci = ci;
  d.length = 512;
  d.stamp = stamp & MASK40;
  return d;
}

static void send(Bench& b, const Desc& d, int gap) {
  Desc idle;
  for (int wait = 0; wait < 64; wait++) {
    b.set_request(d, true);
    b.tick(b.credit_for_cycle());
    if (b.last_accept) break;
  }
  if (!b.last_accept) b.report("directed descriptor not accepted");
  for (int i = 0; i < gap; i++) {
    b.set_request(idle, false);
    b.tick(b.credit_for_cycle());
  }
}

static void settle(Bench& b, int cycles) {
  Desc idle;
  for (int i = 0; i < cycles; i++) {
    b.set_request(idle, false);
    b.tick(b.credit_for_cycle());
  }
}

static int run_directed(Bench& b) {
  for (int i = 0; i < 8; i++) b.top->age_threshold[i] = 0;
  for (int l = 0; l < 8; l++) b.model.threshold[l] = 0;
  b.drain_mode = 0;
  const uint64_t tag = 0x0a0b0c000100ull;

  // an untracked command removes the exchange of its key: IUs of that key right behind it, with either
  // way of the set free or both valid, then a new exchange of the same key
  for (int both = 0; both < 2; both++) {
    for (int gap = 0; gap < 7; gap++) {
      b.do_reset(2);
      uint64_t key = key_in(0x45, 1);
      send(b, directed(IU_CMND, key_in(0x60, 2), tag + 1, 0x40, b.now), 0);
      send(b, directed(IU_CMND, key_in(0x61, 3), tag + 2, 0x40, b.now), 0);
      send(b, directed(IU_CMND, key, tag + 3, 0x41, b.now - 500), 0);
      if (both) send(b, directed(IU_CMND, key_in(0x45, 4), tag + 4, 0x42, b.now), 0);
      send(b, directed(IU_DATA, key, 0, 0, b.now), 8);
      send(b, directed(IU_CMND, key, tag + 5, 0x40, b.now), gap);
      send(b, directed(IU_DATA, key, 0, 0, b.now), 0);
      send(b, directed(IU_XFER_RDY, key, 0, 0, b.now), 0);
      send(b, directed(IU_RSP, key, 0, 0, b.now), 0);
      send(b, directed(IU_CMND, key, tag + 6, 0x43, b.now), 0);
      send(b, directed(IU_DATA, key, 0, 0, b.now), 0);
      send(b, directed(IU_RSP, key, 0, 0, b.now + 7), 0);
      settle(b, 24);
    }
  }

  // a cache word dropped by a close keeps its index and way: five exchanges take words 0 to 4, the closes
  // free words 4 and 0, and a new exchange in the way of the fifth takes word 0, so its response must not
  // see word 4
  b.do_reset(2);
  for (int k = 0; k < 4; k++) send(b, directed(IU_CMND, key_in(0x10 + k, 10 + k), tag + 10 + k, 0x50 + k, b.now), 0);
  send(b, directed(IU_CMND, key_in(0x20, 20), tag + 20, 0x60, b.now - 3000), 0);
  send(b, directed(IU_CMND, key_in(0x20, 21), tag + 21, 0x61, b.now), 8);
  send(b, directed(IU_RSP, key_in(0x20, 20), 0, 0, b.now), 0);
  send(b, directed(IU_RSP, key_in(0x10, 10), 0, 0, b.now), 8);
  send(b, directed(IU_CMND, key_in(0x20, 22), tag + 22, 0x62, b.now), 8);
  send(b, directed(IU_DATA, key_in(0x20, 22), 0, 0, b.now), 8);
  send(b, directed(IU_RSP, key_in(0x20, 22), 0, 0, b.now), 0);
  settle(b, 24);

  // two takeovers queued at once: both command ways are full, two commands reuse both tags back to back,
  // and data IUs that read the first word's way hold the queue until the second word is in; the second
  // takeover's response then pairs only if that word survived the shift
  b.do_reset(2);
  uint64_t first = key_in(0x30, 30);
  send(b, directed(IU_CMND, first, tag + 30, 0x70, b.now), 0);
  send(b, directed(IU_CMND, key_in(0x31, 31), tag + 31, 0x70, b.now), 8);
  send(b, directed(IU_CMND, key_in(0x32, 32), tag + 30, 0x70, b.now), 0);
  send(b, directed(IU_CMND, key_in(0x33, 33), tag + 31, 0x70, b.now), 0);
  for (int k = 0; k < 6; k++) send(b, directed(IU_DATA, first, 0, 0, b.now), 0);
  settle(b, 8);
  send(b, directed(IU_RSP, key_in(0x33, 33), 0, 0, b.now), 0);
  send(b, directed(IU_RSP, key_in(0x32, 32), 0, 0, b.now), 0);
  settle(b, 24);

  // every word of the cache dirty in one context way: two exchanges in each of 60 sets, then data IUs of
  // uncached way-0 exchanges between responses of way-0 exchanges whose pairing is broken, so that every
  // descriptor reads way 0 and its dirty words find no idle slot; the admission rule must still leave a
  // clean word for every data IU, or an update is lost and its response shows the old byte count.
  // Writes reuse the lowest clean word, so the first sixteen commands stay cached and sets from 0x90 on
  // are read from the macro.
  b.do_reset(2);
  const int sets = 60;
  for (int k = 0; k < 2 * sets; k++) send(b, directed(IU_CMND, key_in(0x80 + k / 2, 40 + k), tag + 0x100 + k, 0x80 + k, b.now), 0);
  settle(b, 8);
  std::vector<int> way0;
  for (int set = 0; set < sets; set++)
    way0.push_back(b.model.x[0x80 + set][0].key == key_in(0x80 + set, 40 + 2 * set) ? 2 * set : 2 * set + 1);
  for (int r = 16; r < 20; r++) send(b, directed(IU_CMND, key_in(0xe0 + r, 200 + r), tag + 0x100 + way0[r], 0x80 + way0[r], b.now), 0);
  settle(b, 40);
  uint64_t stalls = b.stall_cache;
  for (int k = 20; k < sets; k++) {
    send(b, directed(IU_DATA, key_in(0x80 + k, 40 + way0[k]), 0, 0, b.now), 0);
    for (int r = 16; r < 20; r++) send(b, directed(IU_RSP, key_in(0x80 + r, 40 + way0[r]), 0, 0, b.now), 0);
  }
  settle(b, 40);
  for (int k = 20; k < sets; k++) send(b, directed(IU_RSP, key_in(0x80 + k, 40 + way0[k]), 0, 0, b.now), 0);
  settle(b, 24);
  if (b.stall_cache == stalls) b.report("one-way cache run never reached the cache rule");

  if (!b.accepted.empty() || !b.admitted.empty()) b.report("directed run did not drain");
  return b.errors ? 1 : 0;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string mode = argc > 1 ? argv[1] : "random";
  uint64_t seed = argc > 2 ? strtoull(argv[2], 0, 0) : 1;
  uint64_t cycles = argc > 3 ? strtoull(argv[3], 0, 0) : 100000;
  rng.seed(seed);
  Bench b;
  b.top = new Vtb_pipe;
  int result = 1;
  if (mode == "random") result = run_random(b, cycles, 0);
  if (mode == "spread") result = run_random(b, cycles, 1);
  if (mode == "dense") result = run_random(b, cycles, 2);
  if (mode == "sequences") result = run_sustained(b, cycles, 8, false);
  if (mode == "sequences64") result = run_sustained(b, cycles, 64, false);
  if (mode == "interleaved") result = run_sustained(b, cycles, 64, true);
  if (mode == "streams") result = run_sustained(b, cycles, 64, false, true);
  if (mode == "directed") result = run_directed(b);
  printf("%s seed %llu: cycles %llu accepts %llu aging %llu skipped %llu records %llu statistics %llu holds %llu removals %llu "
         "followers %llu %llu %llu %llu %llu replaced %llu cleanup slots %llu freed %llu errors %llu\n",
         mode.c_str(), (unsigned long long)seed, (unsigned long long)b.cycle, (unsigned long long)b.accepts,
         (unsigned long long)b.aging_slots, (unsigned long long)b.skipped, (unsigned long long)b.records,
         (unsigned long long)b.statistics, (unsigned long long)b.holds, (unsigned long long)b.model.removals,
         (unsigned long long)b.model.followers[1], (unsigned long long)b.model.followers[2],
         (unsigned long long)b.model.followers[3], (unsigned long long)b.model.followers[4],
         (unsigned long long)b.model.followers[5], (unsigned long long)b.model.replaced_entries,
         (unsigned long long)b.cleanup_slots, (unsigned long long)b.cleanup_frees, (unsigned long long)b.errors);
  delete b.top;
  return result;
}
