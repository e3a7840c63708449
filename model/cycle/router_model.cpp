// Router cycle model

#include <algorithm>
#include <atomic>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr int PORTS = 8;
constexpr int VCS = 4;
constexpr int OUTPUT_VCS = PORTS * VCS;
constexpr int MAX_DEPTH = 16;
constexpr int MAX_QUEUE = 32;
constexpr int FRAME = 1000;
constexpr int LINK_SLOTS = 781;
constexpr int RING = 64;
constexpr int HOST_FLOWS = 4096;
constexpr int TABLE_ENTRIES = 64;
constexpr int FLOWS_PER_PAIR = 4;
constexpr int MAX_HOPS = 4;

// 64 table writes of 5 draws and 4 read-backs of 9
constexpr int BENCH_CONFIGURE_DRAWS = 64 * 5 + 4 * 9;

// Arbiter position of the configuration response on output 0
constexpr int RESPONSE = PORTS;
constexpr int POSITIONS = PORTS + 1;

// Grant in cycle c puts the word on tx in c + 2 at the earliest. The receiver
// pulses the credit 4 cycles after tx and the counter shows it one cycle later.
constexpr int TX_AFTER_GRANT = 2;
constexpr int RECEIVER_DELAY = 4;

// A flit on rx in cycle k can be picked in k + 2, and its head can ask for VA in k + 3
constexpr int FIFO_VISIBLE = 2;
constexpr int ROUTE_READY = 3;

// A body flit that the pick may take from the link input register is picked in k + 1
constexpr int LINK_REGISTER_VISIBLE = 1;

enum Design { PLAIN, STEERED, SPECULATIVE, MATCHING };
enum PairForm { ANY_TWO, ONE_PER_ROW };
enum Mix { MIX_UNIFORM, MIX_TABLE };
enum Source { SOURCE_SLOT, SOURCE_PLAN };

// The pick checks an output VC's credit as built. The two other forms check
// it in the switch allocator in the grant cycle, behind a pick that prefers
// VCs with a credit or behind one that ignores credits.
enum CreditCheck { CREDIT_AT_PICK, CREDIT_AT_GRANT, CREDIT_AT_GRANT_BLIND };

enum VcState {
  IDLE,
  ARRIVING,
  WAIT_REQUESTED,
  WAIT_UNREGISTERED,
  WAIT_CAPPED,
  WAIT_FLIT,
  WAIT_CREDIT,
  READY,
  VC_STATES
};

const char* const state_name[VC_STATES] = {"empty",
                                           "head in RC",
                                           "head requests output VC",
                                           "head waits unregistered",
                                           "head held by the cap",
                                           "owns, waits for a flit",
                                           "owns, waits for a credit",
                                           "owns, can request switch"};

const char* const state_column[VC_STATES] = {"empty",   "in RC",   "asks VA",   "not asked",
                                             "capped",  "no flit", "no credit", "can send"};

const char* design_name(Design design, bool steer_fix) {
  if (design == PLAIN) {
    return "a plain";
  }
  if (design == STEERED) {
    return steer_fix ? "b steered" : "b steered, no fix";
  }
  if (design == SPECULATIVE) {
    return "c speculative";
  }
  return "request-grant-accept";
}

uint64_t mix(uint64_t z) {
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
  return z ^ (z >> 31);
}

struct Random {
  uint64_t state;

  // Start each seed at a scattered point of the sequence. The first model
  // started seed s at s steps along it, so its seeds shared one stream.
  Random(uint64_t seed, bool scattered)
      : state(scattered ? mix(seed + 0x632be59bd9b4e019ULL) : seed * 0x9e3779b97f4a7c15ULL + 12345) {}

  uint64_t next() { return mix(state += 0x9e3779b97f4a7c15ULL); }

  int below(int n) { return static_cast<int>(next() % static_cast<uint64_t>(n)); }

  int range(int low, int high) { return low + below(high - low + 1); }
};

// The testbench's own generator, to replay its packets draw for draw
struct BenchRandom {
  uint64_t state;

  explicit BenchRandom(uint64_t seed) : state(0x9e3779b97f4a7c15ULL ^ (seed * 0xbf58476d1ce4e5b9ULL)) {
    if (state == 0) {
      state = 1;
    }
    next();
  }

  uint32_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return static_cast<uint32_t>(state >> 32);
  }

  int below(int n) { return n <= 1 ? 0 : static_cast<int>(next() % static_cast<uint32_t>(n)); }

  int range(int low, int high) { return low + below(high - low + 1); }

  void skip(int draws) {
    for (int i = 0; i < draws; i++) {
      next();
    }
  }
};

struct Flit {
  bool head = false;
  bool tail = false;
  int out_port = 0;
  int out_vc = 0;
  int hops = 0;
  int remaining = 0;
  int64_t rx_cycle = 0;
  int64_t packet = 0;
};

struct Fifo {
  Flit slot[MAX_DEPTH];
  int first = 0;
  int count = 0;

  Flit& front() { return slot[first]; }
  const Flit& at(int i) const { return slot[(first + i) % MAX_DEPTH]; }

  void push(const Flit& flit) {
    slot[(first + count) % MAX_DEPTH] = flit;
    count++;
  }

  void pop() {
    first = (first + 1) % MAX_DEPTH;
    count--;
  }
};

struct InputVc {
  Fifo fifo;
  bool owns = false;
  int own_port = 0;
  int own_vc = 0;
  int own_hops = 0;
  bool steered = false;
  bool hold = false;

  // VA request slot of the request vector
  bool requesting = false;
  int request_port = 0;
  int request_vc = 0;
  int request_hops = 0;
  bool va_won = false;
  bool capped = false;

  // tail granted in this cycle
  bool tail_left = false;
};

struct Request {
  bool valid = false;
  bool spec = false;
  int vc = 0;
  int port = 0;
  int out_vc = 0;
  int hops = 0;
};

struct Flow {
  int vc = 0;
  int port = 0;
  int hops = 0;
};

struct Planned {
  int64_t time = 0;
  int length = 0;
};

struct Upstream {
  std::deque<Flit> queue[VCS];
  int credit[VCS] = {};
  int pointer = 0;
  int remaining = 0;
  Flit packet_flit;
  int packet_vc = 0;
  bool packet_first = false;
  int backlog = 0;
  std::vector<Flow> flows;
  std::deque<Planned> plan;
};

// Route table and flows drawn as the testbench draws them
struct Candidate {
  int port = 0;
  int distance = 0;
  int weight = 0;
};

struct TableFlow {
  int vc = 0;
  std::vector<int> hops;
};

struct RouteTable {
  Candidate entry[TABLE_ENTRIES][4];
  std::vector<TableFlow> flows[PORTS][PORTS];

  static bool legal(const Candidate& candidate, int arrival, int hops) {
    if (candidate.weight == 0 || candidate.port == arrival) {
      return false;
    }
    return candidate.port == 0 || hops + 1 + candidate.distance <= MAX_HOPS;
  }

  int route(int dest, int arrival, int hops, int label) const {
    int sum = 0;
    for (const Candidate& candidate : entry[dest]) {
      if (legal(candidate, arrival, hops)) {
        sum += candidate.weight;
      }
    }
    if (sum == 0) {
      return -1;
    }
    int x = ((label >> 8) ^ label) & 0xff;
    int threshold = (x * sum) >> 8;
    int cumulative = 0;
    for (const Candidate& candidate : entry[dest]) {
      if (!legal(candidate, arrival, hops)) {
        continue;
      }
      cumulative += candidate.weight;
      if (cumulative > threshold) {
        return candidate.port;
      }
    }
    return -1;
  }

  template <typename Generator>
  void build(Generator& random, int skip_after_table, int fabric_min_hops) {
    for (int d = 0; d < TABLE_ENTRIES; d++) {
      for (Candidate& candidate : entry[d]) {
        candidate.port = random.below(8);
        candidate.distance = random.below(4) == 0 ? random.below(4) : random.below(2);
        candidate.weight = random.below(5) == 0 ? 0 : random.range(1, 3);
      }
    }
    for (int d = 0; d < TABLE_ENTRIES; d++) {
      if ((d >= 48 && d < 56) || d == 63) {
        for (Candidate& candidate : entry[d]) {
          candidate = Candidate();
        }
        entry[d][0].port = d == 63 ? 0 : d % 8;
        entry[d][0].weight = 1;
      }
    }

    // The testbench draws for the table writes and read-backs in between.
    for (int i = 0; i < skip_after_table; i++) {
      random.next();
    }

    // find flows from every input to every other output
    for (int a = 0; a < PORTS; a++) {
      for (int o = 0; o < PORTS; o++) {
        if (o == a) {
          continue;
        }
        for (int attempt = 0; attempt < 20000 && flows[a][o].size() < FLOWS_PER_PAIR; attempt++) {
          int dest = random.below(TABLE_ENTRIES);
          int label = static_cast<int>(random.next() & 0xffff);
          TableFlow flow;
          flow.vc = random.below(VCS);
          int top_hops = a == 0 ? 0 : MAX_HOPS;
          for (int h = a == 0 ? 0 : fabric_min_hops; h <= top_hops; h++) {
            if (route(dest, a, h, label) == o) {
              flow.hops.push_back(h);
            }
          }
          if (!flow.hops.empty()) {
            flows[a][o].push_back(flow);
          }
        }
        if (flows[a][o].empty()) {
          std::fprintf(stderr, "model error: no flow from input %d to output %d\n", a, o);
          std::exit(2);
        }
      }
    }
  }
};

struct Settings {
  Design design = PLAIN;
  int depth = 6;
  bool steer_fix = true;
  bool spec_low_priority = true;
  bool free_vc = false;
  int iterations = 1;

  // workload
  Mix mix = MIX_TABLE;
  bool bench_stream = true;
  bool slots_only = false;
  int fabric_min_hops = 0;
  Source source = SOURCE_PLAN;
  int upstream_delay = 1;
  bool va_after_tail_next = true;
  bool va_routed_first = true;
  int frame_flits = LINK_SLOTS;
  int saturated_backlog = 24;
  bool single_input = false;
  bool saturated = false;
  int warm_frames = 2;
  int frames = 400;
  uint64_t seed = 1;
  bool scattered_seeds = true;

  // revision
  int speedup = 1;
  PairForm pair = ANY_TWO;
  int queue = 8;
  bool queue_limit = true;
  bool va_vector = false;
  int cap = 0;
  bool hop_rule = true;
  bool ready_rank = false;
  bool pair_exclusion = true;
  int response_period = 0;

  // shorter credit loop halves
  bool link_register_pick = false;
  CreditCheck credit_check = CREDIT_AT_PICK;
};

struct Result {
  int64_t accepted = 0;
  int64_t offered = 0;
  int64_t port_cycles = 0;
  int64_t backlog_end = 0;

  double ppm(int64_t flits) const { return 1e6 * static_cast<double>(flits) / static_cast<double>(port_cycles); }
};

void fail(const char* what, int64_t cycle) {
  std::fprintf(stderr, "model error in cycle %lld: %s\n", static_cast<long long>(cycle), what);
  std::exit(2);
}

// Configuration response, a ninth requester on output 0
struct Response {
  bool waiting = false;
  int vc = 0;
  bool va_request = false;
  bool owns = false;
  bool sa_request = false;
  int64_t made = 0;
  int64_t sent = 0;
};

class Router {
 public:
  explicit Router(const Settings& settings)
      : set(settings), random(settings.seed, settings.scattered_seeds), bench_random(settings.seed) {
    if (set.depth > MAX_DEPTH || set.queue > MAX_QUEUE) {
      fail("DEPTH or queue too large", 0);
    }
    if ((set.speedup == 2 || set.va_vector || set.cap > 0 || set.ready_rank) && set.design != PLAIN) {
      fail("the revision is modelled on the plain pick only", 0);
    }
    if (set.cap > 0 && !set.va_vector) {
      fail("the cap needs the request vector", 0);
    }
    if ((set.link_register_pick || set.credit_check != CREDIT_AT_PICK) && set.design != PLAIN) {
      fail("the shorter loop halves are modelled on the plain pick only", 0);
    }
    for (int p = 0; p < PORTS; p++) {
      for (int v = 0; v < VCS; v++) {
        credit[p][v] = set.depth;
        upstream[p].credit[v] = set.depth;
        open_packet[p][v] = -1;
      }
      output_free[p] = 0;
    }
    if (set.bench_stream) {
      if (set.mix != MIX_TABLE || set.source != SOURCE_PLAN) {
        fail("the testbench's stream needs its table and its source", 0);
      }
      table.build(bench_random, BENCH_CONFIGURE_DRAWS, set.fabric_min_hops);
    } else if (set.mix == MIX_TABLE) {
      table.build(random, 0, set.fabric_min_hops);
    } else {
      upstream[0].flows.resize(HOST_FLOWS);
      for (Flow& flow : upstream[0].flows) {
        flow.vc = random.below(VCS);
        flow.port = 1 + random.below(PORTS - 1);
      }
    }
  }

  Result run_workload();
  void add_directed_flow(int input, int vc, int port, int hops);
  void step();

  const Settings set;
  Random random;
  BenchRandom bench_random;
  RouteTable table;
  int64_t cycle = 0;

  InputVc input[PORTS][VCS];
  Request sa_request[PORTS];
  Request va_request[PORTS];
  bool va_granted[PORTS] = {};
  int va_granted_vc[PORTS] = {};
  int pick_pointer[PORTS] = {};
  int accept_pointer[PORTS] = {};
  bool request_vector[PORTS][VCS] = {};
  int va_pointer[PORTS] = {};
  Response response;

  int credit[PORTS][VCS];
  bool busy[PORTS][VCS] = {};
  int vc_pointer[PORTS][VCS] = {};
  int sa_pointer[PORTS] = {};
  int row_pointer[PORTS][2] = {};
  int row_turn[PORTS] = {};
  int occupancy[PORTS] = {};
  int64_t output_free[PORTS];
  int64_t open_packet[PORTS][VCS];

  // cap terms from the registers of this cycle
  int held_count[PORTS] = {};
  int held_min_hops[PORTS] = {};

  int credit_return[RING][PORTS][VCS] = {};
  int upstream_return[RING][PORTS][VCS] = {};
  Upstream upstream[PORTS];

  bool directed = false;
  std::vector<Flow> directed_flows[PORTS];

  // links to other routers, for the ring case
  bool external_input[PORTS] = {};
  bool external_output[PORTS] = {};
  struct Sent {
    int64_t when;
    int port;
    Flit flit;
  };
  struct Freed {
    int64_t when;
    int port;
    int vc;
  };
  std::vector<Sent> link_out;
  std::vector<Freed> credit_out;

  // rx, grant and tx cycles of a directed run's flits
  struct Logged {
    int64_t rx;
    int64_t grant;
    int64_t tx;
    bool head;
  };
  std::vector<Logged> flit_log;
  int64_t ejected = 0;

  // statistics
  int64_t window_start = 0;
  int64_t window_end = 0;
  int64_t accepted = 0;
  int64_t offered = 0;
  int64_t next_packet = 0;
  int64_t granted_from[PORTS][VCS] = {};
  int64_t head_latency_max = 0;
  int64_t body_latency_max = 0;
  int64_t head_latency_sum = 0;
  int64_t head_count = 0;
  int64_t vc_state[VC_STATES] = {};
  int64_t output_busy[PORTS][VCS] = {};
  int64_t hold_start[PORTS][VCS] = {};
  int64_t hold_sum = 0;
  int64_t hold_packets = 0;
  int64_t hold_flits = 0;
  int64_t grants = 0;
  int64_t second_grants = 0;
  int64_t queue_overflows = 0;
  int64_t pair_collisions = 0;
  int64_t owned_above_cap = 0;
  int owned_max = 0;
  int64_t slots_to_end = 0;
  int64_t slots_lost_to_end = 0;
  int64_t slots_measured = 0;
  int64_t slots_lost_measured = 0;
  int64_t masked_requests = 0;
  int64_t lost_reason[4] = {};

  // trace of one output
  int trace_port = -1;
  int64_t trace_until = 0;

  bool eligible(int port, int vc) const;
  bool front_visible(int port, int vc) const;
  int lost_slot_reason(int port) const;
  bool va_ready(int port, int vc) const;
  void census();
  void match();
  void deliver(int port, int vc, const Flit& flit, int64_t when);

 private:
  bool slot(int64_t when) const;
  void new_packet(int port, Flit& flit, int& vc);
  void generate(int port);
  void offer_planned(int port, int64_t when);
  void plan_frame(int port, int64_t start);
  void offer_packet(int port, int length);
  bool send(int port);
  int round_robin(int port, int start, bool (*accept)(const Router&, int, int, int), int avoid) const;
  void pick(int port, bool granted, int granted_vc, const Request& old_request);
  void pick_vector(int port);
  bool head_waiting(int port, int vc, bool routed_only) const;
  void allocate_vcs();
  void allocate_switch(bool granted[], bool& response_granted, int order[][2], int order_count[]);
  void allocate_pairs(bool granted[], bool& response_granted, int order[][2], int order_count[]);
  void send_word(int out, int out_vc, const Flit& flit, int64_t now, int64_t& tx);
};

bool Router::slot(int64_t when) const {
  if (set.saturated || (set.source == SOURCE_PLAN && !set.slots_only)) {
    return true;
  }
  int64_t phase = when % FRAME;
  return (phase * set.frame_flits) / FRAME != ((phase + 1) * set.frame_flits) / FRAME;
}

void Router::add_directed_flow(int port, int vc, int out_port, int hops) {
  directed = true;
  Flow flow;
  flow.vc = vc;
  flow.port = out_port;
  flow.hops = hops;
  directed_flows[port].push_back(flow);
}

// Draw the output, VC and hop count of a new packet
void Router::new_packet(int port, Flit& flit, int& vc) {
  next_packet++;
  flit.packet = next_packet;
  if (set.bench_stream) {
    int out = bench_random.below(PORTS - 1);
    out = out >= port ? out + 1 : out;
    const std::vector<TableFlow>& flows = table.flows[port][out];
    const TableFlow& flow = flows[bench_random.below(static_cast<int>(flows.size()))];
    flit.hops = flow.hops[bench_random.below(static_cast<int>(flow.hops.size()))];
    vc = port == 0 ? flow.vc : bench_random.below(VCS);
    flit.out_port = out;
    flit.out_vc = out == 0 ? vc : flit.hops;
    return;
  }
  if (set.mix == MIX_TABLE) {
    int out = random.below(PORTS - 1);
    out = out >= port ? out + 1 : out;
    const std::vector<TableFlow>& flows = table.flows[port][out];
    const TableFlow& flow = flows[random.below(static_cast<int>(flows.size()))];
    flit.hops = flow.hops[random.below(static_cast<int>(flow.hops.size()))];
    vc = port == 0 ? flow.vc : random.below(VCS);
    flit.out_port = out;
    flit.out_vc = out == 0 ? vc : flit.hops;
    return;
  }
  if (port == 0) {
    const Flow& flow = upstream[0].flows[random.below(HOST_FLOWS)];
    vc = flow.vc;
    flit.out_port = flow.port;
    flit.out_vc = 0;
    flit.hops = 0;
    return;
  }
  int out = random.below(PORTS - 1);
  flit.out_port = out >= port ? out + 1 : out;
  vc = random.below(VCS);
  flit.hops = flit.out_port == 0 ? 1 + random.below(4) : 1 + random.below(3);
  flit.out_vc = flit.out_port == 0 ? vc : flit.hops;
}

// Offer one flit of a packet that spans slots
void Router::generate(int port) {
  Upstream& up = upstream[port];

  if (directed) {
    for (const Flow& flow : directed_flows[port]) {
      std::deque<Flit>& queue = up.queue[flow.vc];
      while (queue.size() < 16) {
        Flit flit;
        flit.head = false;
        flit.out_port = flow.port;
        flit.out_vc = flow.port == 0 ? flow.vc : flow.hops;
        flit.hops = flow.hops;
        flit.packet = 1000000 + port * VCS + flow.vc;
        queue.push_back(flit);
      }
    }
    return;
  }

  if (set.single_input && port != 1) {
    return;
  }

  if (up.remaining == 0) {
    up.remaining = 1 + random.below(8);
    up.packet_first = true;
    new_packet(port, up.packet_flit, up.packet_vc);
  }

  Flit flit = up.packet_flit;
  flit.head = up.packet_first;
  flit.tail = up.remaining == 1;
  up.queue[up.packet_vc].push_back(flit);
  up.packet_first = false;
  up.remaining--;
  up.backlog++;
  if (cycle >= window_start && cycle < window_end) {
    offered++;
  }
}

// Queue a whole packet, as the testbench's source does
void Router::offer_packet(int port, int length) {
  Upstream& up = upstream[port];
  Flit flit;
  int vc = 0;
  new_packet(port, flit, vc);
  if (set.bench_stream) {
    bench_random.skip(4 * length);
  }
  for (int i = 0; i < length; i++) {
    flit.head = i == 0;
    flit.tail = i == length - 1;
    up.queue[vc].push_back(flit);
  }
  up.backlog += length;
}

// Plan each frame's packets and queue those that are due
void Router::plan_frame(int port, int64_t start) {
  Upstream& up = upstream[port];
  int first = 0;
  while (first < set.frame_flits) {
    int length = set.bench_stream ? bench_random.range(1, 8) : random.range(1, 8);
    if (set.frame_flits - first <= 8) {
      length = set.frame_flits - first;
    }
    up.plan.push_back(Planned{start + (static_cast<int64_t>(first) * FRAME) / set.frame_flits, length});
    first += length;
  }
}

void Router::offer_planned(int port, int64_t when) {
  Upstream& up = upstream[port];
  if (!set.bench_stream && when % FRAME == 0 && when < window_end) {
    plan_frame(port, when);
  }
  while (!up.plan.empty() && up.plan.front().time <= when) {
    offer_packet(port, up.plan.front().length);
    if (when >= window_start && when < window_end) {
      offered += up.plan.front().length;
    }
    up.plan.pop_front();
  }
}

// Send one flit on rx, round-robin over VCs with a flit and a credit
bool Router::send(int port) {
  Upstream& up = upstream[port];
  for (int k = 0; k < VCS; k++) {
    int v = (up.pointer + k) % VCS;
    if (up.queue[v].empty() || up.credit[v] == 0) {
      continue;
    }
    Flit flit = up.queue[v].front();
    up.queue[v].pop_front();
    up.credit[v]--;
    up.pointer = (v + 1) % VCS;
    if (!directed) {
      up.backlog--;
    }
    deliver(port, v, flit, cycle);
    return true;
  }
  return false;
}

void Router::deliver(int port, int vc, const Flit& arriving, int64_t when) {
  InputVc& in = input[port][vc];
  if (in.fifo.count >= set.depth) {
    fail("input FIFO overflow", when);
  }
  Flit flit = arriving;
  flit.rx_cycle = when;
  in.fifo.push(flit);
  if (when >= window_start && when < window_end) {
    accepted++;
  }
}

// Classify a slot lost with flits queued. It is 0 where a queued VC owns its
// output VC and waits for credits on their way back, else 1 where a queued
// VC's FIFO holds a head without an output VC, 2 where the FIFOs are full
// behind a flit without a downstream credit and 3 behind one that can ask
// for the switch.
int Router::lost_slot_reason(int port) const {
  int reason = 3;
  for (int v = 0; v < VCS; v++) {
    if (upstream[port].queue[v].empty()) {
      continue;
    }
    const InputVc& in = input[port][v];
    if (in.owns && in.fifo.count < set.depth) {
      return 0;
    }
    if (!in.owns) {
      reason = std::min(reason, 1);
    } else if (credit[in.own_port][in.own_vc] == 0) {
      reason = std::min(reason, 2);
    }
  }
  return reason;
}

// An owning VC whose front flit the pick can see
bool Router::front_visible(int port, int vc) const {
  const InputVc& in = input[port][vc];
  if (!in.owns || in.fifo.count == 0) {
    return false;
  }
  const Flit& flit = in.fifo.slot[in.fifo.first];
  int visible = set.link_register_pick && !flit.head ? LINK_REGISTER_VISIBLE : FIFO_VISIBLE;
  return flit.rx_cycle + visible <= cycle;
}

bool Router::eligible(int port, int vc) const {
  if (!front_visible(port, vc)) {
    return false;
  }
  const InputVc& in = input[port][vc];
  return credit[in.own_port][in.own_vc] >= 1;
}

// The head's tail is in its FIFO, or the FIFO is full
bool Router::va_ready(int port, int vc) const {
  const Fifo& fifo = input[port][vc].fifo;
  int visible = 0;
  for (int i = 0; i < fifo.count; i++) {
    const Flit& flit = fifo.at(i);
    if (flit.rx_cycle + FIFO_VISIBLE > cycle) {
      break;
    }
    visible++;
    if (flit.tail) {
      return true;
    }
  }
  return visible >= set.depth;
}

int Router::round_robin(int port, int start, bool (*accept)(const Router&, int, int, int), int avoid) const {
  for (int k = 0; k < VCS; k++) {
    int v = (start + k) % VCS;
    if (accept(*this, port, v, avoid)) {
      return v;
    }
  }
  return -1;
}

bool accept_eligible(const Router& router, int port, int vc, int) {
  return router.eligible(port, vc);
}

bool accept_visible(const Router& router, int port, int vc, int) {
  return router.front_visible(port, vc);
}

bool accept_steered(const Router& router, int port, int vc, int avoid) {
  return router.eligible(port, vc) && router.input[port][vc].own_port != avoid;
}

// A head that may ask for VA at the end of this cycle
bool Router::head_waiting(int port, int vc, bool routed_only) const {
  const InputVc& in = input[port][vc];
  if (in.owns || in.fifo.count == 0) {
    return false;
  }
  if (set.va_after_tail_next && in.tail_left) {
    return false;
  }
  const Flit& flit = in.fifo.slot[in.fifo.first];
  int ready_after = routed_only ? ROUTE_READY : ROUTE_READY - 1;
  return flit.head && flit.rx_cycle + ready_after <= cycle;
}

// Form the requests registered at the end of this cycle
void Router::pick(int port, bool granted, int granted_vc, const Request& old_request) {
  if (granted) {
    pick_pointer[port] = (granted_vc + 1) % VCS;
  }

  // Pick the VA request, skipping a VC whose request is granted now. A head
  // whose route is written in this cycle asks only when no other head waits.
  if (set.va_vector) {
    pick_vector(port);
  } else {
    Request va;
    int va_vc = -1;
    int first_pass = set.va_routed_first ? 0 : 1;
    for (int pass = first_pass; pass < 2 && va_vc < 0; pass++) {
      for (int k = 0; k < VCS; k++) {
        int v = (va_pointer[port] + k) % VCS;
        bool pending = va_request[port].valid && va_request[port].vc == v && va_granted[port];
        if (!pending && head_waiting(port, v, pass == 0)) {
          va_vc = v;
          break;
        }
      }
    }
    if (va_vc >= 0) {
      const Flit& flit = input[port][va_vc].fifo.front();
      va.valid = true;
      va.vc = va_vc;
      va.port = flit.out_port;
      va.out_vc = flit.out_vc;
      va.hops = flit.hops;
      va_pointer[port] = (va_vc + 1) % VCS;
    }
    va_request[port] = va;
  }

  // request every eligible VC when the allocator matches
  if (set.design == MATCHING) {
    for (int v = 0; v < VCS; v++) {
      request_vector[port][v] = eligible(port, v);
    }
    sa_request[port] = Request();
    return;
  }

  // pick the SA request
  Request sa;
  int choice = -1;
  bool lost = old_request.valid && !old_request.spec && !granted;

  if (set.design == STEERED && lost) {
    InputVc& loser = input[port][old_request.vc];
    if (set.steer_fix && loser.hold && eligible(port, old_request.vc)) {
      choice = old_request.vc;
    } else {
      choice = round_robin(port, pick_pointer[port], accept_steered, old_request.port);
      if (choice >= 0 && set.steer_fix) {
        loser.steered = true;
      }
      if (choice < 0) {
        choice = round_robin(port, pick_pointer[port], accept_eligible, -1);
      }
    }
  } else if (set.credit_check == CREDIT_AT_GRANT_BLIND) {
    choice = round_robin(port, pick_pointer[port], accept_visible, -1);
  } else {
    choice = round_robin(port, pick_pointer[port], accept_eligible, -1);
    if (choice < 0 && set.credit_check == CREDIT_AT_GRANT) {
      choice = round_robin(port, pick_pointer[port], accept_visible, -1);
    }
  }

  const Request& va = va_request[port];
  if (choice >= 0) {
    InputVc& in = input[port][choice];
    if (set.design == STEERED && set.steer_fix && in.steered) {
      in.hold = true;
    }
    sa.valid = true;
    sa.vc = choice;
    sa.port = in.own_port;
    sa.out_vc = in.own_vc;
  } else if (set.design == SPECULATIVE && va.valid && credit[va.port][va.out_vc] >= 1) {
    sa.valid = true;
    sa.spec = true;
    sa.vc = va.vc;
    sa.port = va.port;
    sa.out_vc = va.out_vc;
  }
  sa_request[port] = sa;
}

// Keep registered requests, and add one for each waiting head whose output
// VC no slot names yet, within the cap
void Router::pick_vector(int port) {
  bool named[OUTPUT_VCS] = {};
  for (int v = 0; v < VCS; v++) {
    InputVc& in = input[port][v];
    in.capped = false;
    if (in.requesting && in.va_won) {
      in.requesting = false;
    }
    if (in.requesting) {
      named[in.request_port * VCS + in.request_vc] = true;
    }
  }

  int ahead = 0;
  int last = -1;
  for (int k = 0; k < VCS; k++) {
    int v = (va_pointer[port] + k) % VCS;
    InputVc& in = input[port][v];
    if (in.requesting || in.va_won || !head_waiting(port, v, false)) {
      continue;
    }
    const Flit& flit = in.fifo.front();
    int key = flit.out_port * VCS + flit.out_vc;
    if (named[key]) {
      continue;
    }
    if (set.cap > 0) {
      bool below_cap = held_count[port] + ahead < set.cap;
      bool lower_held = set.hop_rule && held_count[port] > 0 && held_min_hops[port] <= flit.hops;
      if (!below_cap && !lower_held) {
        in.capped = true;
        continue;
      }
    }
    in.requesting = true;
    in.request_port = flit.out_port;
    in.request_vc = flit.out_vc;
    in.request_hops = flit.hops;
    named[key] = true;
    ahead++;
    last = v;
  }
  if (last >= 0) {
    va_pointer[port] = (last + 1) % VCS;
  }
}

// Allocate free output VCs, round-robin over requesting tiles, ready ones first
void Router::allocate_vcs() {
  for (int p = 0; p < PORTS; p++) {
    va_granted[p] = false;
  }

  // gather the requests of every position for each output VC
  uint32_t wanted[OUTPUT_VCS] = {};
  uint32_t ready[OUTPUT_VCS] = {};
  for (int p = 0; p < PORTS; p++) {
    if (set.va_vector) {
      for (int v = 0; v < VCS; v++) {
        const InputVc& in = input[p][v];
        if (in.requesting && !in.va_won && in.request_port != p) {
          int key = in.request_port * VCS + in.request_vc;
          wanted[key] |= 1u << p;
          if (set.ready_rank && va_ready(p, v)) {
            ready[key] |= 1u << p;
          }
        }
      }
      continue;
    }
    const Request& va = va_request[p];
    if (!va.valid || va.port == p) {
      continue;
    }
    bool is_ready = set.ready_rank && va_ready(p, va.vc);
    for (int ov = 0; ov < VCS; ov++) {
      bool match = set.free_vc ? (va.port == 0 || va.out_vc <= ov) : va.out_vc == ov;
      if (match) {
        wanted[va.port * VCS + ov] |= 1u << p;
        if (is_ready) {
          ready[va.port * VCS + ov] |= 1u << p;
        }
      }
    }
  }
  if (response.va_request) {
    wanted[response.vc] |= 1u << RESPONSE;
    ready[response.vc] |= 1u << RESPONSE;
  }

  for (int out = 0; out < PORTS; out++) {
    int positions = (out == 0 && set.response_period > 0) ? POSITIONS : PORTS;
    for (int ov = 0; ov < VCS; ov++) {
      int key = out * VCS + ov;
      if (busy[out][ov] || wanted[key] == 0) {
        continue;
      }
      int winner = -1;
      for (int k = 0; k < positions; k++) {
        int p = (vc_pointer[out][ov] + k) % positions;
        if (!(wanted[key] >> p & 1) || (!set.va_vector && p < PORTS && va_granted[p])) {
          continue;
        }
        if (!set.ready_rank || (ready[key] >> p & 1)) {
          winner = p;
          break;
        }
        if (winner < 0) {
          winner = p;
        }
      }
      if (winner < 0) {
        continue;
      }
      busy[out][ov] = true;
      hold_start[out][ov] = cycle;
      vc_pointer[out][ov] = (winner + 1) % positions;
      if (winner == RESPONSE) {
        response.va_request = false;
        response.owns = true;
        continue;
      }
      if (set.va_vector) {
        for (int v = 0; v < VCS; v++) {
          InputVc& in = input[winner][v];
          if (in.requesting && in.request_port == out && in.request_vc == ov) {
            in.va_won = true;
          }
        }
      } else {
        va_granted[winner] = true;
        va_granted_vc[winner] = ov;
      }
    }
  }
}

// Round-robin switch allocation per output, speculative requests last
void Router::allocate_switch(bool granted[], bool& response_granted, int order[][2], int order_count[]) {
  response_granted = false;
  for (int out = 0; out < PORTS; out++) {
    int winner = -1;
    for (int pass = 0; pass < 2 && winner < 0; pass++) {
      for (int k = 0; k < PORTS; k++) {
        int p = (sa_pointer[out] + k) % PORTS;
        const Request& sa = sa_request[p];
        if (!sa.valid || sa.port != out) {
          continue;
        }
        if (set.credit_check != CREDIT_AT_PICK && !sa.spec && credit[out][sa.out_vc] < 1) {
          masked_requests++;
          continue;
        }
        bool wanted = set.spec_low_priority ? (sa.spec == (pass == 1)) : pass == 0;
        if (wanted) {
          winner = p;
          break;
        }
      }
    }
    if (winner < 0) {
      continue;
    }
    // A killed speculative grant must still move the pointer at equal rank, or
    // a head waiting for the output VC keeps the VC's owner off the output.
    const Request& sa = sa_request[winner];
    if (sa.spec && !(va_granted[winner] && credit[out][sa.out_vc] >= 1)) {
      if (!set.spec_low_priority) {
        sa_pointer[out] = (winner + 1) % PORTS;
      }
      continue;
    }
    granted[winner] = true;
    order[out][order_count[out]++] = winner;
    sa_pointer[out] = (winner + 1) % PORTS;
  }
}

// Up to two grants per output on different inputs, the second only while the
// queue has room for every word in flight
void Router::allocate_pairs(bool granted[], bool& response_granted, int order[][2], int order_count[]) {
  response_granted = false;
  for (int out = 0; out < PORTS; out++) {
    int positions = (out == 0 && set.response_period > 0) ? POSITIONS : PORTS;
    bool wants[POSITIONS] = {};
    for (int p = 0; p < PORTS; p++) {
      wants[p] = sa_request[p].valid && sa_request[p].port == out;
      if (wants[p] && set.credit_check != CREDIT_AT_PICK && credit[out][sa_request[p].out_vc] < 1) {
        wants[p] = false;
        masked_requests++;
      }
    }
    wants[RESPONSE] = out == 0 && response.sa_request;

    // The response reaches tile 0 through tile 1's spine slot, so the pair
    // never holds both.
    auto partners = [&](int a, int b) {
      return set.pair_exclusion && out == 0 && ((a == 1 && b == RESPONSE) || (a == RESPONSE && b == 1));
    };
    bool room = !set.queue_limit || occupancy[out] < set.queue;
    int first = -1;
    int second = -1;

    if (set.pair == ANY_TWO) {
      for (int k = 0; k < positions && first < 0; k++) {
        int p = (sa_pointer[out] + k) % positions;
        if (wants[p]) {
          first = p;
        }
      }
      if (first >= 0 && room) {
        for (int k = 1; k <= positions && second < 0; k++) {
          int p = (sa_pointer[out] - k + positions) % positions;
          if (wants[p] && p != first && !partners(first, p)) {
            second = p;
          }
        }
      }
      if (first >= 0) {
        sa_pointer[out] = (first + 1) % positions;
      }
    } else {
      const int row_members[2][5] = {{0, 1, 2, 3, RESPONSE}, {4, 5, 6, 7, -1}};
      const int row_size[2] = {set.response_period > 0 ? 5 : 4, 4};
      int row_winner[2] = {-1, -1};
      int row_index[2] = {-1, -1};
      for (int row = 0; row < 2; row++) {
        for (int k = 0; k < row_size[row]; k++) {
          int index = (row_pointer[out][row] + k) % row_size[row];
          if (wants[row_members[row][index]]) {
            row_winner[row] = row_members[row][index];
            row_index[row] = index;
            break;
          }
        }
      }
      int lead = row_turn[out];
      if (row_winner[lead] < 0) {
        lead = 1 - lead;
      }
      if (row_winner[lead] >= 0) {
        first = row_winner[lead];
        row_pointer[out][lead] = (row_index[lead] + 1) % row_size[lead];
        row_turn[out] = 1 - lead;
        int other = 1 - lead;
        if (room && row_winner[other] >= 0) {
          second = row_winner[other];
          row_pointer[out][other] = (row_index[other] + 1) % row_size[other];
        }
      }
    }

    if (out == 0 && first >= 0 && second >= 0 && (first == RESPONSE || second == RESPONSE) &&
        (first == 1 || second == 1)) {
      pair_collisions++;
    }
    for (int position : {first, second}) {
      if (position < 0) {
        continue;
      }
      if (position == RESPONSE) {
        response_granted = true;
      } else {
        granted[position] = true;
      }
      order[out][order_count[out]++] = position;
    }
    if (second >= 0) {
      second_grants++;
    }
  }
}

// Place a granted word on the output, straight to tx when the queue is empty
void Router::send_word(int out, int out_vc, const Flit& flit, int64_t now, int64_t& tx) {
  tx = std::max(now + TX_AFTER_GRANT, output_free[out]);
  output_free[out] = tx + 1;
  if (tx - (now + TX_AFTER_GRANT) > set.queue) {
    queue_overflows++;
  }
  if (external_output[out]) {
    link_out.push_back(Sent{tx, out, flit});
  } else {
    credit_return[(tx + RECEIVER_DELAY + 1) % RING][out][out_vc]++;
  }
  if (out == 0) {
    ejected++;
  }
}

void Router::step() {
  const int64_t now = cycle;
  const int ring = static_cast<int>(now % RING);

  // return credits due this cycle
  for (int p = 0; p < PORTS; p++) {
    for (int v = 0; v < VCS; v++) {
      credit[p][v] += credit_return[ring][p][v];
      credit_return[ring][p][v] = 0;
      if (credit[p][v] > set.depth) {
        fail("output credit above DEPTH", now);
      }
      upstream[p].credit[v] += upstream_return[ring][p][v];
      upstream_return[ring][p][v] = 0;
    }
  }

  // take the cap's terms from this cycle's registers
  for (int p = 0; p < PORTS; p++) {
    int count = 0;
    int lowest = 99;
    for (int v = 0; v < VCS; v++) {
      const InputVc& in = input[p][v];
      if (in.owns) {
        count++;
        lowest = std::min(lowest, in.own_hops);
      }
      if (in.requesting) {
        count++;
        lowest = std::min(lowest, in.request_hops);
      }
    }
    held_count[p] = count;
    held_min_hops[p] = lowest;
  }

  // offer and send on every rx link
  for (int p = 0; p < PORTS; p++) {
    if (external_input[p]) {
      continue;
    }
    if (set.source == SOURCE_PLAN && !set.saturated && !directed && !(set.single_input && p != 1)) {
      offer_planned(p, now);
      if (slot(now)) {
        bool queued = false;
        for (int v = 0; v < VCS; v++) {
          queued = queued || !upstream[p].queue[v].empty();
        }
        bool lost = !send(p) && queued;
        if (lost && now >= window_start && now < window_end) {
          lost_reason[lost_slot_reason(p)]++;
        }
        if (now < window_end) {
          slots_to_end++;
          slots_lost_to_end += lost ? 1 : 0;
        }
        if (now >= window_start && now < window_end) {
          slots_measured++;
          slots_lost_measured += lost ? 1 : 0;
        }
      }
      continue;
    }
    if (!slot(now)) {
      continue;
    }
    if (directed) {
      generate(p);
    } else if (set.single_input && p != 1) {
      continue;
    } else if (set.saturated) {
      // Start a cycle late, as the testbench's window opens 999 cycles after its first flit.
      if (set.source == SOURCE_PLAN && now == 0) {
        continue;
      }
      while (upstream[p].backlog < set.saturated_backlog) {
        if (set.source == SOURCE_PLAN) {
          offer_packet(p, set.bench_stream ? bench_random.range(1, 8) : random.range(1, 8));
        } else {
          generate(p);
        }
      }
    } else {
      generate(p);
    }
    send(p);
  }

  // count what each input VC and output VC is doing
  if (now >= window_start && now < window_end) {
    census();
  }

  // make a configuration response now and then
  if (set.response_period > 0 && !response.waiting && now % set.response_period == 0) {
    response.waiting = true;
    response.vc = static_cast<int>(response.made % VCS);
    response.made++;
  }

  allocate_vcs();

  bool granted[PORTS] = {};
  bool response_granted = false;
  int order[PORTS][2];
  int order_count[PORTS] = {};
  if (set.design == MATCHING) {
    match();
    for (int p = 0; p < PORTS; p++) {
      granted[p] = sa_request[p].valid;
      if (granted[p]) {
        order[sa_request[p].port][order_count[sa_request[p].port]++] = p;
      }
    }
  } else if (set.speedup == 2) {
    allocate_pairs(granted, response_granted, order, order_count);
  } else {
    allocate_switch(granted, response_granted, order, order_count);
  }

  if (trace_port >= 0 && now < trace_until) {
    std::printf("  cycle %3lld  output %d  requests", static_cast<long long>(now), trace_port);
    for (int p = 0; p < PORTS; p++) {
      if (sa_request[p].valid && sa_request[p].port == trace_port) {
        std::printf(" %d", p);
      }
    }
    int winner = order_count[trace_port] > 0 ? order[trace_port][0] : -1;
    std::printf("  winner %d  pointer now %d\n", winner, sa_pointer[trace_port]);
  }

  // check the top's occupancy against the queue
  for (int out = 0; out < PORTS; out++) {
    int64_t waiting = output_free[out] - (now + TX_AFTER_GRANT);
    if (occupancy[out] != std::max<int64_t>(waiting, 0)) {
      fail("occupancy count differs from the output queue", now);
    }
    occupancy[out] = std::max(occupancy[out] + order_count[out] - 1, 0);
  }

  // move granted words to the spine, in column order, and take the credits
  for (int p = 0; p < PORTS; p++) {
    for (int v = 0; v < VCS; v++) {
      input[p][v].tail_left = false;
    }
  }
  for (int out = 0; out < PORTS; out++) {
    for (int column = 0; column < order_count[out]; column++) {
      int p = order[out][column];
      if (p == RESPONSE) {
        if (!response.owns || credit[0][response.vc] < 1) {
          fail("response granted without its output VC or a credit", now);
        }
        credit[0][response.vc]--;
        Flit word;
        word.head = true;
        word.tail = true;
        int64_t tx = 0;
        send_word(0, response.vc, word, now, tx);
        busy[0][response.vc] = false;
        response.owns = false;
        response.sa_request = false;
        response.waiting = false;
        response.sent++;
        continue;
      }

      const Request& sa = sa_request[p];
      InputVc& in = input[p][sa.vc];
      if (in.fifo.count == 0) {
        fail("grant on an empty VC", now);
      }
      Flit flit = in.fifo.front();
      if (flit.rx_cycle + FIFO_VISIBLE > now) {
        fail("grant before the FIFO write", now);
      }
      if (sa.spec) {
        if (!flit.head) {
          fail("speculative grant for a body flit", now);
        }
        in.owns = true;
        in.own_port = sa.port;
        in.own_vc = sa.out_vc;
        in.own_hops = flit.hops;
      }
      bool vc_matches = set.free_vc || in.own_vc == flit.out_vc;
      if (!in.owns || in.own_port != flit.out_port || !vc_matches) {
        fail("grant without the output VC", now);
      }
      if (credit[sa.port][sa.out_vc] < 1) {
        fail("grant without a credit", now);
      }
      in.fifo.pop();
      credit[sa.port][sa.out_vc]--;
      int64_t tx = 0;
      Flit word = flit;
      word.out_vc = sa.out_vc;
      send_word(sa.port, sa.out_vc, word, now, tx);
      if (directed) {
        flit_log.push_back(Logged{flit.rx_cycle, now, tx, flit.head});
      }
      if (external_input[p]) {
        credit_out.push_back(Freed{now + 1, p, sa.vc});
      } else {
        upstream_return[(now + 1 + set.upstream_delay) % RING][p][sa.vc]++;
      }
      granted_from[p][sa.vc]++;
      grants++;
      if (now >= window_start && now < window_end) {
        hold_flits++;
      }
      in.steered = false;
      in.hold = false;

      // check that packets stay whole on each output VC
      int64_t& open = open_packet[sa.port][sa.out_vc];
      if (flit.head) {
        if (open != -1) {
          fail("head on an output VC with an open packet", now);
        }
        open = flit.packet;
        int64_t latency = tx - flit.rx_cycle;
        if (now >= window_start && now < window_end) {
          head_latency_sum += latency;
          head_count++;
        }
        head_latency_max = std::max(head_latency_max, latency);
      } else {
        if (open != flit.packet) {
          fail("flit of another packet on an owned output VC", now);
        }
        body_latency_max = std::max(body_latency_max, tx - flit.rx_cycle);
      }
      if (flit.tail) {
        if (now >= window_start && now < window_end) {
          hold_sum += now - hold_start[sa.port][sa.out_vc];
          hold_packets++;
        }
        open = -1;
        busy[sa.port][sa.out_vc] = false;
        in.owns = false;
        in.tail_left = true;
      }
    }
  }

  // register the next requests
  for (int p = 0; p < PORTS; p++) {
    Request old_request = sa_request[p];
    bool spec_va_used = old_request.spec && granted[p];
    if (spec_va_used) {
      va_granted[p] = false;
    }
    Request old_va = va_request[p];
    bool va_owned = va_granted[p];
    pick(p, granted[p], old_request.vc, old_request);
    if (va_owned) {
      InputVc& in = input[p][old_va.vc];
      in.owns = true;
      in.own_port = old_va.port;
      in.own_vc = va_granted_vc[p];
      in.own_hops = old_va.hops;
    }
    int owned = 0;
    for (int v = 0; v < VCS; v++) {
      InputVc& in = input[p][v];
      if (in.va_won) {
        in.va_won = false;
        in.owns = true;
        in.own_port = in.request_port;
        in.own_vc = in.request_vc;
        in.own_hops = in.request_hops;
      }
      owned += in.owns ? 1 : 0;
    }
    owned_max = std::max(owned_max, owned);
    if (set.cap > 0 && owned > set.cap) {
      owned_above_cap++;
    }
  }

  // register the response's requests
  if (set.response_period > 0) {
    if (response.owns && !response_granted) {
      response.sa_request = credit[0][response.vc] >= 1;
    }
    if (response.waiting && !response.owns && !response.va_request) {
      response.va_request = true;
    }
  }

  cycle++;
}

// Request-grant-accept over every eligible VC, as a bound
void Router::match() {
  bool input_matched[PORTS] = {};
  bool output_matched[PORTS] = {};
  int matched_output[PORTS];
  for (int iteration = 0; iteration < set.iterations; iteration++) {
    int grant_to[PORTS];
    for (int out = 0; out < PORTS; out++) {
      grant_to[out] = -1;
      if (output_matched[out]) {
        continue;
      }
      for (int k = 0; k < PORTS && grant_to[out] < 0; k++) {
        int p = (sa_pointer[out] + k) % PORTS;
        if (input_matched[p]) {
          continue;
        }
        for (int v = 0; v < VCS; v++) {
          if (request_vector[p][v] && input[p][v].own_port == out) {
            grant_to[out] = p;
            break;
          }
        }
      }
    }
    for (int p = 0; p < PORTS; p++) {
      if (input_matched[p]) {
        continue;
      }
      for (int k = 0; k < PORTS; k++) {
        int out = (accept_pointer[p] + k) % PORTS;
        if (grant_to[out] == p) {
          input_matched[p] = true;
          output_matched[out] = true;
          matched_output[p] = out;
          if (iteration == 0) {
            sa_pointer[out] = (p + 1) % PORTS;
            accept_pointer[p] = (out + 1) % PORTS;
          }
          break;
        }
      }
    }
  }
  for (int p = 0; p < PORTS; p++) {
    sa_request[p] = Request();
    if (!input_matched[p]) {
      continue;
    }
    for (int k = 0; k < VCS; k++) {
      int v = (pick_pointer[p] + k) % VCS;
      if (request_vector[p][v] && input[p][v].own_port == matched_output[p]) {
        sa_request[p].valid = true;
        sa_request[p].vc = v;
        sa_request[p].port = matched_output[p];
        sa_request[p].out_vc = input[p][v].own_vc;
        break;
      }
    }
  }
}

void Router::census() {
  for (int p = 0; p < PORTS; p++) {
    for (int v = 0; v < VCS; v++) {
      const InputVc& in = input[p][v];
      VcState state = READY;
      if (in.fifo.count == 0) {
        state = in.owns ? WAIT_FLIT : IDLE;
      } else {
        const Flit& flit = in.fifo.slot[in.fifo.first];
        if (flit.rx_cycle + FIFO_VISIBLE > cycle) {
          state = in.owns ? WAIT_FLIT : ARRIVING;
        } else if (!in.owns) {
          bool requested = set.va_vector ? in.requesting : (va_request[p].valid && va_request[p].vc == v);
          if (flit.rx_cycle + ROUTE_READY > cycle) {
            state = ARRIVING;
          } else if (requested) {
            state = WAIT_REQUESTED;
          } else {
            state = in.capped ? WAIT_CAPPED : WAIT_UNREGISTERED;
          }
        } else if (credit[in.own_port][in.own_vc] == 0) {
          state = WAIT_CREDIT;
        }
      }
      vc_state[state]++;
      if (busy[p][v]) {
        output_busy[p][v]++;
      }
    }
  }
}

Result Router::run_workload() {
  window_start = static_cast<int64_t>(set.warm_frames) * FRAME;
  window_end = window_start + static_cast<int64_t>(set.frames) * FRAME;
  Result result;

  // The testbench plans every frame before the first packet.
  if (set.bench_stream && !set.saturated) {
    for (int64_t frame = 0; frame < set.warm_frames + set.frames; frame++) {
      for (int p = 0; p < PORTS; p++) {
        plan_frame(p, frame * FRAME);
      }
    }
  }
  while (cycle < window_end) {
    step();
  }
  for (int p = 0; p < PORTS; p++) {
    result.backlog_end += upstream[p].backlog;
  }
  if (queue_overflows > 0) {
    fail("output queue overflow", cycle);
  }
  result.accepted = accepted;
  result.offered = offered;
  result.port_cycles = static_cast<int64_t>(set.single_input ? 1 : PORTS) * set.frames * FRAME;
  return result;
}

// Parts of the revision in one combination
struct Combination {
  const char* label;
  int speedup;
  PairForm pair;
  bool vector;
  int cap;
  bool rank;
  bool hop_rule = true;
};

const Combination BASE = {"", 1, ANY_TWO, false, 0, false};

void apply(Settings& set, const Combination& combination, int queue) {
  set.speedup = combination.speedup;
  set.pair = combination.pair;
  set.va_vector = combination.vector;
  set.cap = combination.cap;
  set.ready_rank = combination.rank;
  set.hop_rule = combination.hop_rule;
  set.queue = queue;
}

struct Row {
  std::string label;
  Design design = PLAIN;
  bool steer_fix = true;
  bool spec_low_priority = true;
  Combination combination = BASE;
  int depth = 6;
  int queue = 0;

  double accepted_ppm = 0;
  double accepted_min_ppm = 0;
  double offered_ppm = 0;
  double backlog = 0;
  double slot_ppm = 0;
  double saturation_ppm = 0;
  double loaded_latency = 0;
  int64_t head_latency = 0;
  int64_t body_latency = 0;
  double hold_cycles = 0;
  double flits_per_packet = 0;
  double second_share = 0;
  double state_share[VC_STATES] = {};
  double above_cap_share = 0;
  double fabric_vc0_busy = 0;
  double fabric_vc123_busy = 0;
  double host_busy = 0;
  int owned_max = 0;
};

// Share of measured cycles in which output VCs are owned
void busy_shares(const Router& router, double cycles, double& vc0, double& vc123, double& host) {
  for (int p = 1; p < PORTS; p++) {
    vc0 += static_cast<double>(router.output_busy[p][0]) / (7 * cycles);
    for (int v = 1; v < VCS; v++) {
      vc123 += static_cast<double>(router.output_busy[p][v]) / (21 * cycles);
    }
  }
  for (int v = 0; v < VCS; v++) {
    host += static_cast<double>(router.output_busy[0][v]) / (4 * cycles);
  }
}

Settings row_settings(const Row& row) {
  Settings set;
  set.design = row.design;
  set.steer_fix = row.steer_fix;
  set.spec_low_priority = row.spec_low_priority;
  set.depth = row.depth;
  apply(set, row.combination, row.queue > 0 ? row.queue : 8);
  return set;
}

std::string queue_text(const Row& row) {
  return row.queue > 0 ? std::to_string(row.queue) : std::string("-");
}

// Send one packet through an idle router, its body after the head has left
void measure_latency(Row& row) {
  Settings set = row_settings(row);
  set.saturated = true;
  Router router(set);
  router.directed = true;
  for (int i = 0; i < 3; i++) {
    Flit flit;
    flit.head = i == 0;
    flit.tail = i == 2;
    flit.out_port = 2;
    flit.out_vc = 1;
    flit.hops = 1;
    flit.packet = 1;
    router.upstream[1].queue[0].push_back(flit);
    while (router.cycle < 20 * (i + 1)) {
      router.step();
    }
  }
  row.head_latency = router.head_latency_max;
  row.body_latency = router.body_latency_max;
}

double mean_ppm(const std::vector<Result>& results, double* minimum = nullptr, double* offered = nullptr,
                double* backlog = nullptr) {
  double sum = 0;
  double low = 1e9;
  double offer = 0;
  double left = 0;
  for (const Result& r : results) {
    double ppm = r.ppm(r.accepted);
    sum += ppm;
    offer += r.ppm(r.offered);
    left += static_cast<double>(r.backlog_end);
    low = std::min(low, ppm);
  }
  double count = static_cast<double>(results.size());
  if (minimum) {
    *minimum = low;
  }
  if (offered) {
    *offered = offer / count;
  }
  if (backlog) {
    *backlog = left / count;
  }
  return sum / count;
}

void measure_row(Row& row, int frames, int seeds) {
  std::vector<Result> link_rate;
  std::vector<Result> slot_rule;
  std::vector<Result> saturated;
  double latency_sum = 0;
  double latency_count = 0;
  double hold_sum = 0;
  double hold_packets = 0;
  double hold_flits = 0;
  double second = 0;
  double above_cap = 0;
  double states[VC_STATES] = {};
  for (int seed = 1; seed <= seeds; seed++) {
    Settings set = row_settings(row);
    set.frames = frames;
    set.seed = static_cast<uint64_t>(seed);
    Router router(set);
    link_rate.push_back(router.run_workload());
    latency_sum += static_cast<double>(router.head_latency_sum);
    latency_count += static_cast<double>(router.head_count);
    hold_sum += static_cast<double>(router.hold_sum);
    hold_packets += static_cast<double>(router.hold_packets);
    hold_flits += static_cast<double>(router.hold_flits);
    second += static_cast<double>(router.second_grants);
    above_cap += static_cast<double>(router.owned_above_cap);
    for (int s = 0; s < VC_STATES; s++) {
      states[s] += static_cast<double>(router.vc_state[s]);
    }
    row.owned_max = std::max(row.owned_max, router.owned_max);
    busy_shares(router, static_cast<double>(frames) * FRAME * seeds, row.fabric_vc0_busy, row.fabric_vc123_busy,
                row.host_busy);

    Settings slots = set;
    slots.slots_only = true;
    Router slot_router(slots);
    slot_rule.push_back(slot_router.run_workload());

    Settings full = set;
    full.saturated = true;
    Router saturated_router(full);
    saturated.push_back(saturated_router.run_workload());
  }
  row.accepted_ppm = mean_ppm(link_rate, &row.accepted_min_ppm, &row.offered_ppm, &row.backlog);
  row.slot_ppm = mean_ppm(slot_rule);
  row.saturation_ppm = mean_ppm(saturated);
  row.loaded_latency = latency_sum / latency_count;
  row.hold_cycles = hold_sum / hold_packets;
  row.flits_per_packet = hold_flits / hold_packets;
  row.second_share = second / std::max(hold_flits, 1.0);
  double total = 0;
  for (int s = 0; s < VC_STATES; s++) {
    total += states[s];
  }
  for (int s = 0; s < VC_STATES; s++) {
    row.state_share[s] = states[s] / total;
  }
  row.above_cap_share = above_cap / (static_cast<double>(seeds) * PORTS * (frames + 2) * FRAME);
  measure_latency(row);
}

// Show where the input VCs spend their cycles in the first designs
struct Cause {
  const char* label;
  Design design;
  int depth;
  bool free_vc;
  int iterations = 1;
  double accepted_ppm = 0;
  double state_share[VC_STATES] = {};
  double hold_cycles = 0;
};

void measure_cause(Cause& cause, int frames) {
  Settings set;
  set.design = cause.design;
  set.depth = cause.depth;
  set.free_vc = cause.free_vc;
  set.iterations = cause.iterations;
  set.frames = frames;
  Router router(set);
  Result result = router.run_workload();
  cause.accepted_ppm = result.ppm(result.accepted);
  double total = 0;
  for (int s = 0; s < VC_STATES; s++) {
    total += static_cast<double>(router.vc_state[s]);
  }
  for (int s = 0; s < VC_STATES; s++) {
    cause.state_share[s] = static_cast<double>(router.vc_state[s]) / total;
  }
  cause.hold_cycles = static_cast<double>(router.hold_sum) / static_cast<double>(router.hold_packets);
}

// Three inputs meet at output X, input A also feeds output Y
struct StarveResult {
  int64_t a_to_x = 0;
  int64_t a_to_y = 0;
  int64_t b_to_x = 0;
  int64_t c_to_x = 0;
  int64_t cycles = 0;
};

constexpr int CASE_A = 1;
constexpr int CASE_B = 2;
constexpr int CASE_C = 3;
constexpr int CASE_X = 4;
constexpr int CASE_Y = 5;

StarveResult run_starvation(Design design, bool steer_fix, int depth, int offset, bool trace) {
  Settings set;
  set.design = design;
  set.steer_fix = steer_fix;
  set.depth = depth;
  set.saturated = true;
  set.mix = MIX_UNIFORM;
  set.bench_stream = false;
  Router router(set);
  router.add_directed_flow(CASE_A, 0, CASE_X, 1);
  router.add_directed_flow(CASE_B, 0, CASE_X, 2);
  router.add_directed_flow(CASE_C, 0, CASE_X, 3);

  // give each endless packet its head, and start the flow to Y late
  for (int p : {CASE_A, CASE_B, CASE_C}) {
    Flit head;
    head.head = true;
    head.out_port = CASE_X;
    head.out_vc = p - CASE_A + 1;
    head.hops = p - CASE_A + 1;
    head.packet = 1000000 + p * VCS;
    router.upstream[p].queue[0].push_front(head);
  }
  while (router.cycle < offset) {
    router.step();
  }
  router.add_directed_flow(CASE_A, 1, CASE_Y, 1);
  Flit head;
  head.head = true;
  head.out_port = CASE_Y;
  head.out_vc = 1;
  head.hops = 1;
  head.packet = 1000000 + CASE_A * VCS + 1;
  router.upstream[CASE_A].queue[1].push_front(head);

  while (router.cycle < 200) {
    router.step();
  }
  int64_t a_to_x = router.granted_from[CASE_A][0];
  int64_t a_to_y = router.granted_from[CASE_A][1];
  int64_t b_to_x = router.granted_from[CASE_B][0];
  int64_t c_to_x = router.granted_from[CASE_C][0];
  if (trace) {
    router.trace_port = CASE_X;
    router.trace_until = router.cycle + 6;
  }
  while (router.cycle < 2200) {
    router.step();
  }
  StarveResult result;
  result.a_to_x = router.granted_from[CASE_A][0] - a_to_x;
  result.a_to_y = router.granted_from[CASE_A][1] - a_to_y;
  result.b_to_x = router.granted_from[CASE_B][0] - b_to_x;
  result.c_to_x = router.granted_from[CASE_C][0] - c_to_x;
  result.cycles = 2000;
  return result;
}

// Saturated traffic with configuration responses on output 0
struct PairCheck {
  int64_t collisions = 0;
  int64_t responses = 0;
  int64_t overflows = 0;
  int64_t cycles = 0;
};

PairCheck run_pair_check(PairForm pair, bool exclusion, bool queue_limit, int queue, int period) {
  Settings set;
  set.depth = 6;
  apply(set, Combination{"", 2, pair, true, 2, true}, queue);
  set.saturated = true;
  set.pair_exclusion = exclusion;
  set.queue_limit = queue_limit;
  set.response_period = period;
  set.frames = 20;
  Router router(set);
  router.window_start = 0;
  router.window_end = static_cast<int64_t>(set.frames) * FRAME;
  while (router.cycle < router.window_end) {
    router.step();
  }
  PairCheck result;
  result.collisions = router.pair_collisions;
  result.responses = router.response.sent;
  result.overflows = router.queue_overflows;
  result.cycles = router.cycle;
  return result;
}

// Five routers in a ring, each host sending packets one to four hops on
struct RingResult {
  bool locked = false;
  int64_t locked_at = 0;
  int64_t ejected = 0;
  int owned_max = 0;
  int64_t cycles = 0;
};

RingResult run_ring(const Combination& combination, int depth, uint64_t seed, int64_t cycles, bool show = false) {
  constexpr int ROUTERS = 5;
  constexpr int RING_OUT = 1;
  constexpr int RING_IN = 2;
  constexpr int HOST_BACKLOG = 24;
  constexpr int64_t STALL = 2000;

  Settings set;
  set.depth = depth;
  set.mix = MIX_UNIFORM;
  set.bench_stream = false;
  set.saturated = true;
  apply(set, combination, 8);
  std::vector<Router*> routers;
  for (int r = 0; r < ROUTERS; r++) {
    set.seed = seed * 10 + static_cast<uint64_t>(r);
    Router* router = new Router(set);
    router->directed = true;
    router->external_output[RING_OUT] = true;
    router->external_input[RING_IN] = true;
    routers.push_back(router);
  }

  struct Word {
    int router;
    int vc;
    int64_t when;
    Flit flit;
  };
  std::vector<Word> links;
  Random random(seed, true);
  int64_t packet = 0;
  int64_t last_grant = 0;
  int64_t grants_before = 0;
  RingResult result;

  for (int64_t c = 0; c < cycles; c++) {
    // deliver the words that reach rx now
    for (size_t i = 0; i < links.size();) {
      if (links[i].when == c) {
        routers[links[i].router]->deliver(RING_IN, links[i].vc, links[i].flit, c);
        links[i] = links.back();
        links.pop_back();
      } else {
        i++;
      }
    }

    // keep every host queue loaded
    for (int r = 0; r < ROUTERS; r++) {
      Upstream& host = routers[r]->upstream[0];
      size_t queued = 0;
      for (const std::deque<Flit>& queue : host.queue) {
        queued += queue.size();
      }
      while (queued < HOST_BACKLOG) {
        int length = random.range(1, 8);
        int vc = random.below(VCS);
        Flit flit;
        flit.out_port = RING_OUT;
        flit.out_vc = 0;
        flit.hops = 0;
        flit.remaining = 1 + random.below(MAX_HOPS);
        flit.packet = ++packet;
        for (int i = 0; i < length; i++) {
          flit.head = i == 0;
          flit.tail = i == length - 1;
          host.queue[vc].push_back(flit);
        }
        queued += static_cast<size_t>(length);
      }
    }

    for (Router* router : routers) {
      router->step();
    }

    // route the words onto the next router, and the credits back
    int64_t grants = 0;
    for (int r = 0; r < ROUTERS; r++) {
      Router& router = *routers[r];
      for (const Router::Sent& sent : router.link_out) {
        Word word{(r + 1) % ROUTERS, sent.flit.out_vc, sent.when, sent.flit};
        word.flit.hops++;
        word.flit.remaining--;
        if (word.flit.remaining == 0) {
          word.flit.out_port = 0;
          word.flit.out_vc = word.vc;
        } else {
          word.flit.out_port = RING_OUT;
          word.flit.out_vc = word.flit.hops;
        }
        links.push_back(word);
      }
      router.link_out.clear();
      Router& sender = *routers[(r + ROUTERS - 1) % ROUTERS];
      for (const Router::Freed& freed : router.credit_out) {
        sender.credit_return[(freed.when + 1) % RING][RING_OUT][freed.vc]++;
      }
      router.credit_out.clear();
      grants += router.grants;
      result.owned_max = std::max(result.owned_max, router.owned_max);
    }
    if (grants != grants_before) {
      last_grant = c;
      grants_before = grants;
    }
    if (c - last_grant > STALL) {
      result.locked = true;
      result.locked_at = last_grant;
      break;
    }
  }

  // show the ring inputs where they stopped
  for (int r = 0; r < ROUTERS && show && result.locked; r++) {
    const Router& router = *routers[r];
    for (int p : {0, RING_IN}) {
      for (int v = 0; v < VCS; v++) {
        const InputVc& in = router.input[p][v];
        if (in.fifo.count == 0 && !in.owns) {
          continue;
        }
        const Flit& front = in.fifo.slot[in.fifo.first];
        std::printf("  router %d input %d VC %d: %d flits, front %s hops %d", r, p, v, in.fifo.count,
                    in.fifo.count == 0 ? "none" : front.head ? "head" : "body", front.hops);
        if (in.owns) {
          std::printf(", owns output %d VC %d (hops %d) with %d credits", in.own_port, in.own_vc, in.own_hops,
                      router.credit[in.own_port][in.own_vc]);
        } else if (in.requesting) {
          std::printf(", requests output %d VC %d", in.request_port, in.request_vc);
        } else if (in.capped) {
          std::printf(", held by the cap");
        }
        std::printf("\n");
      }
    }
  }
  for (Router* router : routers) {
    result.ejected += router->ejected;
    delete router;
  }
  result.cycles = cycles;
  return result;
}

FILE* results_file = nullptr;

void emit(const char* format, ...) __attribute__((format(printf, 1, 2)));

void emit(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::vfprintf(stdout, format, args);
  va_end(args);
  if (results_file) {
    va_start(args, format);
    std::vfprintf(results_file, format, args);
    va_end(args);
  }
  std::fflush(stdout);
}

// Run jobs 0..count-1 on the given threads
template <typename Job>
void run_parallel(size_t count, int threads, Job job) {
  std::atomic<size_t> next{0};
  auto worker = [&]() {
    for (size_t i = next++; i < count; i = next++) {
      job(i);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back(worker);
  }
  for (std::thread& t : pool) {
    t.join();
  }
}

// Workload steps from the model's first rules to the testbench's
struct GapStep {
  const char* label;
  void (*change)(Settings&);
  double alone_ppm = 0;
  double cumulative_ppm = 0;
  double cumulative_saturation_ppm = 0;
};

void first_rules(Settings& set) {
  set.mix = MIX_UNIFORM;
  set.source = SOURCE_SLOT;
  set.upstream_delay = 4;
  set.va_after_tail_next = false;
  set.va_routed_first = false;
  set.warm_frames = 20;
  set.saturated_backlog = 256;
  set.scattered_seeds = false;
  set.bench_stream = false;
}

void no_change(Settings&) {}
void scattered_seeds(Settings& set) { set.scattered_seeds = true; }
void upstream_credit(Settings& set) { set.upstream_delay = 1; }
void planned_source(Settings& set) {
  set.source = SOURCE_PLAN;
  set.saturated_backlog = 24;
}
void table_mix(Settings& set) { set.mix = MIX_TABLE; }
void va_after_tail(Settings& set) { set.va_after_tail_next = true; }
void va_routed_first(Settings& set) { set.va_routed_first = true; }
void short_warm_up(Settings& set) { set.warm_frames = 2; }
void bench_stream(Settings& set) { set.bench_stream = true; }

// Shorter credit loop halves on the built design
struct LoopRow {
  const char* label;
  int receiver_half;
  int sender_half;
  bool link_register_pick;
  CreditCheck credit_check;
  bool rank;
  int depth;
  bool bound;

  double bench_ppm = 0;
  int64_t bench_lost = 0;
  int64_t bench_slots = 0;
  double bench_saturation_ppm = 0;
  double mean_ppm = 0;
  double lowest_ppm = 0;
  double saturation_ppm = 0;
  double lost_share = 0;
  double lost_cause[4] = {};
  double va_wait = 0;
  double credit_wait = 0;
  double hold_cycles = 0;
  double loaded_latency = 0;
  int64_t head_latency = 0;
  int64_t body_latency = 0;
  int64_t measured_receiver_half = 0;
  int64_t measured_loop = 0;
};

Settings loop_settings(const LoopRow& row) {
  Settings set;
  set.depth = row.depth;
  set.speedup = 2;
  set.pair = ANY_TWO;
  set.queue = 16;
  set.va_vector = true;
  set.ready_rank = row.rank;
  set.link_register_pick = row.link_register_pick;
  set.credit_check = row.credit_check;
  set.slots_only = true;
  set.fabric_min_hops = 1;
  set.upstream_delay = 4;
  return set;
}

// One packet of 2 x DEPTH + 1 flits on one VC of an idle router, all queued
// upstream at once, with an upstream that uses a credit the cycle after its
// pulse so that the input keeps the VC's FIFO filled. The loop is the time from
// flit 0 to flit DEPTH on tx, which takes flit 0's credit back.
void measure_loop(LoopRow& row) {
  Settings set = loop_settings(row);
  set.saturated = true;
  set.slots_only = false;
  set.upstream_delay = 1;
  Router router(set);
  router.directed = true;
  const int length = 2 * set.depth + 1;
  for (int i = 0; i < length; i++) {
    Flit flit;
    flit.head = i == 0;
    flit.tail = i == length - 1;
    flit.out_port = 2;
    flit.out_vc = 1;
    flit.hops = 1;
    flit.packet = 1;
    router.upstream[1].queue[0].push_back(flit);
  }
  while (router.cycle < 100) {
    router.step();
  }
  if (router.flit_log.size() != static_cast<size_t>(length)) {
    fail("loop run lost a flit", router.cycle);
  }
  row.measured_loop = router.flit_log[static_cast<size_t>(set.depth)].tx - router.flit_log[0].tx;
  row.measured_loop = router.flit_log[static_cast<size_t>(set.depth)].tx - router.flit_log[0].tx;

  Row latency;
  latency.depth = row.depth;
  Settings idle = loop_settings(row);
  idle.saturated = true;
  idle.slots_only = false;
  Router single(idle);
  single.directed = true;
  for (int i = 0; i < 3; i++) {
    Flit flit;
    flit.head = i == 0;
    flit.tail = i == 2;
    flit.out_port = 2;
    flit.out_vc = 1;
    flit.hops = 1;
    flit.packet = 1;
    single.upstream[1].queue[0].push_back(flit);
    while (single.cycle < 20 * (i + 1)) {
      single.step();
    }
  }
  row.head_latency = single.head_latency_max;
  row.body_latency = single.body_latency_max;

  // the receiver half of the body flit, which reaches an empty VC
  if (single.flit_log.size() != 3) {
    fail("latency run lost a flit", single.cycle);
  }
  row.measured_receiver_half = single.flit_log[1].grant + 1 - single.flit_log[1].rx;
}

void measure_loop_row(LoopRow& row, int frames, int seeds) {
  // testbench's workload run, seed 1, 20 frames after 2
  {
    Settings set = loop_settings(row);
    set.frames = 20;
    set.seed = 1;
    Router router(set);
    Result result = router.run_workload();
    row.bench_ppm = result.ppm(result.accepted);
    row.bench_lost = router.slots_lost_to_end;
    row.bench_slots = router.slots_to_end;
  }

  // testbench's saturated run, 5 frames after 1, sent in any cycle with a credit used the next cycle
  {
    Settings set = loop_settings(row);
    set.saturated = true;
    set.slots_only = false;
    set.upstream_delay = 1;
    set.warm_frames = 1;
    set.frames = 5;
    set.seed = 1;
    Router router(set);
    Result result = router.run_workload();
    row.bench_saturation_ppm = result.ppm(result.accepted);
  }

  std::vector<Result> paced;
  std::vector<Result> saturated;
  double lost = 0;
  double slots = 0;
  double causes[4] = {};
  double states[VC_STATES] = {};
  double hold_sum = 0;
  double hold_packets = 0;
  double latency_sum = 0;
  double latency_count = 0;
  for (int seed = 1; seed <= seeds; seed++) {
    Settings set = loop_settings(row);
    set.frames = frames;
    set.seed = static_cast<uint64_t>(seed);
    Router router(set);
    paced.push_back(router.run_workload());
    lost += static_cast<double>(router.slots_lost_measured);
    slots += static_cast<double>(router.slots_measured);
    for (int k = 0; k < 4; k++) {
      causes[k] += static_cast<double>(router.lost_reason[k]);
    }
    for (int k = 0; k < VC_STATES; k++) {
      states[k] += static_cast<double>(router.vc_state[k]);
    }
    hold_sum += static_cast<double>(router.hold_sum);
    hold_packets += static_cast<double>(router.hold_packets);
    latency_sum += static_cast<double>(router.head_latency_sum);
    latency_count += static_cast<double>(router.head_count);

    Settings full = set;
    full.saturated = true;
    full.slots_only = false;
    full.upstream_delay = 1;
    Router saturated_router(full);
    saturated.push_back(saturated_router.run_workload());
  }
  row.mean_ppm = mean_ppm(paced, &row.lowest_ppm);
  row.saturation_ppm = mean_ppm(saturated);
  row.lost_share = lost / slots;
  for (int k = 0; k < 4; k++) {
    row.lost_cause[k] = lost > 0 ? causes[k] / lost : 0;
  }
  double total = 0;
  for (double count : states) {
    total += count;
  }
  row.va_wait = (states[WAIT_REQUESTED] + states[WAIT_UNREGISTERED] + states[WAIT_CAPPED]) / total;
  row.credit_wait = states[WAIT_CREDIT] / total;
  row.hold_cycles = hold_sum / hold_packets;
  row.loaded_latency = latency_sum / latency_count;
  measure_loop(row);
}

bool loop_section(int frames, int seeds, int threads) {
  std::vector<LoopRow> rows = {
      {"built", 4, 4, false, CREDIT_AT_PICK, false, 6, false},
      {"R link-register pick", 3, 4, true, CREDIT_AT_PICK, false, 6, false},
      {"S credit at grant", 4, 3, false, CREDIT_AT_GRANT, false, 6, false},
      {"S0 credit at grant, blind", 4, 3, false, CREDIT_AT_GRANT_BLIND, false, 6, false},
      {"R and S", 3, 3, true, CREDIT_AT_GRANT, false, 6, false},
      {"R and S0", 3, 3, true, CREDIT_AT_GRANT_BLIND, false, 6, false},
      {"built, ready rank", 4, 4, false, CREDIT_AT_PICK, true, 6, false},
      {"R and S, ready rank", 3, 3, true, CREDIT_AT_GRANT, true, 6, false},
      {"built, DEPTH 8", 4, 4, false, CREDIT_AT_PICK, false, 8, true},
      {"built, DEPTH 16", 4, 4, false, CREDIT_AT_PICK, false, 16, true},
      {"R and S, DEPTH 16", 3, 3, true, CREDIT_AT_GRANT, false, 16, true},
  };
  std::printf("measuring the shorter credit loop halves\n");
  std::fflush(stdout);
  run_parallel(rows.size(), threads, [&](size_t i) {
    measure_loop_row(rows[i], frames, seeds);
    std::printf("  done: %s\n", rows[i].label);
    std::fflush(stdout);
  });

  emit("\nShorter credit loop halves, speedup 2 any two, Q 16, request vector, paced workload "
       "(slot rule, fabric hop counts from 1, upstream uses a credit 4 cycles after its pulse)\n\n");
  emit("%-26s %5s %4s %4s %8s %8s %8s %8s %8s %8s %5s %5s %4s %4s\n", "design", "DEPTH", "rx", "tx", "bench",
       "mean", "lowest", "bench", "mean", "bench", "head", "body", "rx", "loop");
  emit("%-26s %5s %4s %4s %8s %8s %8s %8s %8s %8s %5s %5s %4s %4s\n", "", "", "half", "half", "ppm", "ppm",
       "seed ppm", "sat ppm", "sat ppm", "lost", "lat", "lat", "meas", "meas");
  for (const LoopRow& row : rows) {
    emit("%-26s %5d %4d %4d %8.0f %8.0f %8.0f %8.0f %8.0f %8lld %5lld %5lld %4lld %4lld\n", row.label, row.depth,
         row.receiver_half, row.sender_half, row.bench_ppm, row.mean_ppm, row.lowest_ppm, row.bench_saturation_ppm,
         row.saturation_ppm, static_cast<long long>(row.bench_lost), static_cast<long long>(row.head_latency),
         static_cast<long long>(row.body_latency), static_cast<long long>(row.measured_receiver_half),
         static_cast<long long>(row.measured_loop));
  }
  emit("\n%-26s %8s %8s %8s %8s %8s %8s %8s %8s %8s\n", "design", "lost", "owner", "head", "no", "switch", "VA",
       "credit", "hold", "loaded");
  emit("%-26s %8s %8s %8s %8s %8s %8s %8s %8s %8s\n", "", "slots", "credits", "without", "credit", "", "wait",
       "wait", "cycles", "latency");
  for (const LoopRow& row : rows) {
    emit("%-26s %7.2f%% %7.1f%% %7.1f%% %7.1f%% %7.1f%% %7.1f%% %7.1f%% %8.1f %8.1f\n", row.label,
         100.0 * row.lost_share, 100.0 * row.lost_cause[0], 100.0 * row.lost_cause[1], 100.0 * row.lost_cause[2],
         100.0 * row.lost_cause[3], 100.0 * row.va_wait, 100.0 * row.credit_wait, row.hold_cycles,
         row.loaded_latency);
  }
  emit("\nrx half: cycles from a flit on rx to its credit pulse on rx_credit, as designed\n");
  emit("tx half: cycles from a pulse on tx_credit to the flit that uses it on tx, as designed\n");
  emit("bench: the testbench's workload run on its own draws, seed 1, 20 frames after 2\n");
  emit("mean, lowest seed: seeds 1 to %d, %d frames after 2\n", seeds, frames);
  emit("bench sat: the testbench's saturated run, seed 1, 5 frames after 1, sent in any cycle with a credit\n");
  emit("           used the next cycle; mean sat: the same source over the seeds and frames above\n");
  emit("bench lost: slots of the bench run lost with flits queued, up to the window's end, of %lld\n",
       static_cast<long long>(rows[0].bench_slots));
  emit("head lat, body lat: one packet in an idle router, its body sent after the head has left\n");
  emit("rx meas: cycles from that body flit on rx to its credit pulse\n");
  emit("loop meas: cycles from flit 0 to flit DEPTH on tx of a packet of 2 DEPTH + 1 flits in an idle router,\n");
  emit("  the lone VC's credit loop at an output, or DEPTH where the credits outlast the loop\n");
  emit("lost slots: share of the link's slots lost with flits queued, over the seeds, split by cause:\n");
  emit("  owner credits: a queued VC owns its output VC and waits for credits on their way back\n");
  emit("  head without: else a queued VC's FIFO holds a head without an output VC\n");
  emit("  no credit, switch: else every queued VC's FIFO is full behind a flit without a downstream\n");
  emit("  credit, or behind a flit that can ask for the switch\n");
  emit("VA wait, credit wait: share of input VC cycles in which a head waits for an output VC, and in\n");
  emit("  which an owning VC waits for a downstream credit\n");
  emit("hold: cycles from an output VC's VA grant to its tail's grant\n");
  emit("DEPTH 8 and 16 lie outside the allowed 3 to 6 and are bounds only\n");

  bool passed = true;
  for (const LoopRow& row : rows) {
    int64_t body = row.link_register_pick ? 4 : 5;
    int64_t loop = std::max(row.sender_half + RECEIVER_DELAY, row.depth);
    if (row.head_latency != 7 || row.body_latency != body || row.measured_receiver_half != row.receiver_half ||
        row.measured_loop != loop) {
      std::printf("FAIL: %s: head %lld, body %lld, rx half %lld, loop %lld; expected 7, %lld, %d, %lld\n", row.label,
                  static_cast<long long>(row.head_latency), static_cast<long long>(row.body_latency),
                  static_cast<long long>(row.measured_receiver_half), static_cast<long long>(row.measured_loop),
                  static_cast<long long>(body), row.receiver_half, static_cast<long long>(loop));
      passed = false;
    }
  }
  return passed;
}

int usage(const char* name) {
  std::fprintf(stderr,
               "usage: %s [--frames N] [--seeds N] [--threads N] [--out FILE] [--command TEXT]\n"
               "       %s --run|--ring [--design plain|steered|speculative] [--depth N] [--speedup 1|2]\n"
               "          [--pair any|row] [--queue Q] [--vector] [--cap N] [--no-hop-rule] [--rank]\n"
               "          [--load FLITS] [--saturated] [--slot-rule] [--first-source] [--mix uniform|table]\n"
               "          [--upstream-delay N] [--va-after-tail same|next] [--va-rc2 equal|last] [--warm N]\n"
               "          [--own-draws] [--fabric-hops-from N] [--shared-seeds] [--frames N] [--seed N]\n"
               "          [--link-register-pick] [--credit-at-grant prefer|blind]\n"
               "       %s --loop-halves [--frames N] [--seeds N] [--threads N]\n",
               name, name, name);
  return 2;
}

// Measure one configuration given on the command line
int run_one(const Settings& set) {
  Router router(set);
  Result result = router.run_workload();
  std::printf("accepted_ppm %.0f offered_ppm %.0f backlog %lld\n", result.ppm(result.accepted),
              result.ppm(result.offered), static_cast<long long>(result.backlog_end));
  double heads = static_cast<double>(std::max<int64_t>(router.head_count, 1));
  double packets = static_cast<double>(std::max<int64_t>(router.hold_packets, 1));
  std::printf("loaded_latency %.1f hold_cycles %.1f second_grants %lld owned_max %d\n",
              static_cast<double>(router.head_latency_sum) / heads, static_cast<double>(router.hold_sum) / packets,
              static_cast<long long>(router.second_grants), router.owned_max);
  std::printf("slots_lost_with_flits_queued %lld of %lld up to the window's end, %lld of %lld in the window\n",
              static_cast<long long>(router.slots_lost_to_end), static_cast<long long>(router.slots_to_end),
              static_cast<long long>(router.slots_lost_measured), static_cast<long long>(router.slots_measured));
  std::printf("requests_masked_for_credit %lld\n", static_cast<long long>(router.masked_requests));
  std::printf("lost slots in the window: owner waits for returning credits %lld, head without output VC %lld, "
              "full behind no credit %lld, full behind the switch %lld\n",
              static_cast<long long>(router.lost_reason[0]), static_cast<long long>(router.lost_reason[1]),
              static_cast<long long>(router.lost_reason[2]), static_cast<long long>(router.lost_reason[3]));
  double total = 0;
  for (int64_t count : router.vc_state) {
    total += static_cast<double>(count);
  }
  for (int s = 0; s < VC_STATES; s++) {
    std::printf("  %-28s %5.1f%%\n", state_name[s], 100.0 * static_cast<double>(router.vc_state[s]) / total);
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  int frames = 400;
  int seeds = 3;
  int threads = 2;
  const char* out_path = nullptr;
  std::string command = "router_model";
  bool single = false;
  bool ring = false;
  bool loop_only = false;
  Settings one;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    bool more = i + 1 < argc;
    if (arg == "--frames" && more) {
      frames = std::atoi(argv[++i]);
      one.frames = frames;
    } else if (arg == "--seeds" && more) {
      seeds = std::atoi(argv[++i]);
    } else if (arg == "--threads" && more) {
      threads = std::atoi(argv[++i]);
    } else if (arg == "--out" && more) {
      out_path = argv[++i];
    } else if (arg == "--command" && more) {
      command = argv[++i];
    } else if (arg == "--run") {
      single = true;
    } else if (arg == "--ring") {
      ring = true;
    } else if (arg == "--loop-halves") {
      loop_only = true;
    } else if (arg == "--design" && more) {
      std::string name = argv[++i];
      one.design = name == "steered" ? STEERED : name == "speculative" ? SPECULATIVE : PLAIN;
    } else if (arg == "--depth" && more) {
      one.depth = std::atoi(argv[++i]);
    } else if (arg == "--speedup" && more) {
      one.speedup = std::atoi(argv[++i]);
    } else if (arg == "--pair" && more) {
      one.pair = std::string(argv[++i]) == "row" ? ONE_PER_ROW : ANY_TWO;
    } else if (arg == "--queue" && more) {
      one.queue = std::atoi(argv[++i]);
    } else if (arg == "--vector") {
      one.va_vector = true;
    } else if (arg == "--cap" && more) {
      one.cap = std::atoi(argv[++i]);
    } else if (arg == "--no-hop-rule") {
      one.hop_rule = false;
    } else if (arg == "--rank") {
      one.ready_rank = true;
    } else if (arg == "--load" && more) {
      one.frame_flits = std::atoi(argv[++i]);
    } else if (arg == "--saturated") {
      one.saturated = true;
    } else if (arg == "--slot-rule") {
      one.slots_only = true;
    } else if (arg == "--first-source") {
      one.source = SOURCE_SLOT;
      one.bench_stream = false;
    } else if (arg == "--own-draws") {
      one.bench_stream = false;
    } else if (arg == "--fabric-hops-from" && more) {
      one.fabric_min_hops = std::atoi(argv[++i]);
    } else if (arg == "--mix" && more) {
      one.mix = std::string(argv[++i]) == "uniform" ? MIX_UNIFORM : MIX_TABLE;
      if (one.mix == MIX_UNIFORM) {
        one.bench_stream = false;
      }
    } else if (arg == "--upstream-delay" && more) {
      one.upstream_delay = std::atoi(argv[++i]);
    } else if (arg == "--va-after-tail" && more) {
      one.va_after_tail_next = std::string(argv[++i]) == "next";
    } else if (arg == "--va-rc2" && more) {
      one.va_routed_first = std::string(argv[++i]) == "last";
    } else if (arg == "--link-register-pick") {
      one.link_register_pick = true;
    } else if (arg == "--credit-at-grant" && more) {
      std::string form = argv[++i];
      if (form == "prefer") {
        one.credit_check = CREDIT_AT_GRANT;
      } else if (form == "blind") {
        one.credit_check = CREDIT_AT_GRANT_BLIND;
      } else {
        return usage(argv[0]);
      }
    } else if (arg == "--shared-seeds") {
      one.scattered_seeds = false;
    } else if (arg == "--warm" && more) {
      one.warm_frames = std::atoi(argv[++i]);
    } else if (arg == "--seed" && more) {
      one.seed = static_cast<uint64_t>(std::atoll(argv[++i]));
    } else {
      return usage(argv[0]);
    }
  }
  if (frames < 1 || seeds < 1 || threads < 1) {
    std::fprintf(stderr, "frames, seeds and threads must be positive\n");
    return 2;
  }
  if (ring) {
    Combination combination{"", one.speedup, one.pair, one.va_vector, one.cap, one.ready_rank, one.hop_rule};
    RingResult result = run_ring(combination, one.depth, one.seed, static_cast<int64_t>(frames) * FRAME, true);
    std::printf("%s at cycle %lld, %lld flits out, most owned %d\n", result.locked ? "locked" : "no lock",
                static_cast<long long>(result.locked ? result.locked_at : result.cycles),
                static_cast<long long>(result.ejected), result.owned_max);
    return 0;
  }
  if (single) {
    return run_one(one);
  }
  if (loop_only) {
    return loop_section(frames, seeds, threads) ? 0 : 1;
  }
  if (out_path) {
    results_file = std::fopen(out_path, "w");
    if (!results_file) {
      std::fprintf(stderr, "cannot write %s\n", out_path);
      return 2;
    }
    std::fprintf(results_file, "Generated by %s, do not edit.\n\n", command.c_str());
  }
  bool passed = true;

  // step from the first workload rules to the testbench's
  std::vector<GapStep> steps = {
      GapStep{"model's first rules", no_change},
      GapStep{"each seed its own random stream", scattered_seeds},
      GapStep{"upstream sees a credit 1 cycle after the grant, not 4", upstream_credit},
      GapStep{"source queues whole packets as planned, sends in any cycle", planned_source},
      GapStep{"testbench's table, 4 flows a pair, hop counts from 0", table_mix},
      GapStep{"head behind a granted tail asks for VA a cycle later", va_after_tail},
      GapStep{"head in RC2 asks for VA only if no other head waits", va_routed_first},
      GapStep{"2 frames of warm-up, not 20", short_warm_up},
      GapStep{"testbench's own draws, so seed k is the testbench's seed k", bench_stream},
  };
  std::printf("measuring the workload steps, %d frames, %d seeds, %d threads\n", frames, seeds, threads);
  run_parallel(steps.size() * 3, threads, [&](size_t job) {
    size_t index = job / 3;
    int kind = static_cast<int>(job % 3);
    std::vector<Result> results;
    for (int seed = 1; seed <= seeds; seed++) {
      Settings set;
      set.depth = 6;
      set.frames = frames;
      set.seed = static_cast<uint64_t>(seed);
      first_rules(set);
      if (kind == 0) {
        steps[index].change(set);
        if (set.bench_stream) {
          table_mix(set);
          planned_source(set);
        }
      } else {
        for (size_t k = 0; k <= index; k++) {
          steps[k].change(set);
        }
      }
      if (kind == 2) {
        set.saturated = true;
      }
      Router router(set);
      results.push_back(router.run_workload());
    }
    double ppm = mean_ppm(results);
    if (kind == 0) {
      steps[index].alone_ppm = ppm;
    } else if (kind == 1) {
      steps[index].cumulative_ppm = ppm;
    } else {
      steps[index].cumulative_saturation_ppm = ppm;
    }
  });
  emit("Workload rules, plain pick, DEPTH 6, %d frames of 1000 cycles, mean of %d seeds\n\n", frames, seeds);
  emit("%-62s %10s %10s %10s\n", "rule", "alone", "so far", "so far");
  emit("%-62s %10s %10s %10s\n", "", "ppm", "ppm", "saturated");
  for (const GapStep& step : steps) {
    emit("%-62s %10.0f %10.0f %10.0f\n", step.label, step.alone_ppm, step.cumulative_ppm,
         step.cumulative_saturation_ppm);
  }
  emit("\nalone: the first rules with this one change\n");
  emit("so far: with this and every change above it\n");
  emit("The last line is the rule set that every table below uses.\n");

  // replay the testbench's runs of the plain pick
  struct Replay {
    int seed;
    double short_ppm = 0;
    double long_ppm = 0;
    double saturation_ppm = 0;
  };
  std::vector<Replay> replays = {{1}, {2}, {3}};
  run_parallel(replays.size() * 3, threads, [&](size_t job) {
    Replay& replay = replays[job / 3];
    Settings set;
    set.seed = static_cast<uint64_t>(replay.seed);
    int kind = static_cast<int>(job % 3);
    set.frames = kind == 0 ? 20 : kind == 1 ? 400 : 5;
    if (kind == 2) {
      set.saturated = true;
      set.warm_frames = 1;
    }
    Router router(set);
    Result result = router.run_workload();
    double ppm = result.ppm(result.accepted);
    (kind == 0 ? replay.short_ppm : kind == 1 ? replay.long_ppm : replay.saturation_ppm) = ppm;
  });
  emit("\nReplay of the testbench's runs with its own draws, plain pick, DEPTH 6\n\n");
  emit("%-6s %16s %16s %18s\n", "seed", "+test=workload", "+frames=400", "+test=saturation");
  for (const Replay& replay : replays) {
    emit("%-6d %16.0f %16.0f %18.0f\n", replay.seed, replay.short_ppm, replay.long_ppm, replay.saturation_ppm);
  }
  emit("\n+test=workload: 20 frames after 2\n");
  emit("+frames=400: 400 frames after 2\n");
  emit("+test=saturation: 5000 cycles after 1000, every input kept 24 flits ahead\n");
  emit("The testbench truncates where the model rounds.\n");

  // list the designs
  std::vector<Row> rows;
  for (Design design : {PLAIN, STEERED, SPECULATIVE}) {
    for (int depth = 3; depth <= 6; depth++) {
      Row row;
      row.label = design_name(design, true);
      row.design = design;
      row.depth = depth;
      rows.push_back(row);
    }
  }
  for (int depth = 3; depth <= 6; depth++) {
    Row row;
    row.label = "b steered, no fix";
    row.design = STEERED;
    row.steer_fix = false;
    row.depth = depth;
    rows.push_back(row);
  }
  for (int depth = 3; depth <= 6; depth++) {
    Row row;
    row.label = "c spec, equal rank";
    row.design = SPECULATIVE;
    row.spec_low_priority = false;
    row.depth = depth;
    rows.push_back(row);
  }
  size_t first_revision = rows.size();

  const std::vector<Combination> combinations = {
      {"speedup, any two", 2, ANY_TWO, false, 0, false},
      {"speedup, per row", 2, ONE_PER_ROW, false, 0, false},
      {"vector", 1, ANY_TWO, true, 0, false},
      {"vector+cap", 1, ANY_TWO, true, 2, false},
      {"vector+cap+rank", 1, ANY_TWO, true, 2, true},
      {"all four, any two", 2, ANY_TWO, true, 2, true},
      {"all four, per row", 2, ONE_PER_ROW, true, 2, true},
      {"no cap, any two", 2, ANY_TWO, true, 0, true},
      {"no cap, per row", 2, ONE_PER_ROW, true, 0, true},
  };
  for (const Combination& combination : combinations) {
    for (int depth = 4; depth <= 6; depth++) {
      std::vector<int> queues = {0};
      if (combination.speedup == 2) {
        queues = {4, 8, 16};
      }
      for (int queue : queues) {
        Row row;
        row.label = combination.label;
        row.combination = combination;
        row.depth = depth;
        row.queue = queue;
        rows.push_back(row);
      }
    }
  }
  size_t first_extra = rows.size();
  const std::vector<Combination> extras = {
      {"vector+rank", 1, ANY_TWO, true, 0, true},
      {"vector+cap, no hop rule", 1, ANY_TWO, true, 2, false, false},
      {"speedup+vector, any two", 2, ANY_TWO, true, 0, false},
      {"speedup+vector+cap, any two", 2, ANY_TWO, true, 2, false},
      {"all four, cap 3, any two", 2, ANY_TWO, true, 3, true},
      {"all four, cap 1, any two", 2, ANY_TWO, true, 1, true},
  };
  for (const Combination& combination : extras) {
    Row row;
    row.label = combination.label;
    row.combination = combination;
    row.depth = 6;
    row.queue = combination.speedup == 2 ? 16 : 0;
    rows.push_back(row);
  }

  // measure them on the given threads
  std::printf("measuring %zu designs over %d frames after 2 of warm-up, %d seeds, %d threads\n", rows.size(), frames,
              seeds, threads);
  std::fflush(stdout);
  run_parallel(rows.size(), threads, [&](size_t i) {
    measure_row(rows[i], frames, seeds);
    std::printf("  done: %s, DEPTH %d, Q %s\n", rows[i].label.c_str(), rows[i].depth, queue_text(rows[i]).c_str());
    std::fflush(stdout);
  });

  auto print_rows = [&](size_t from, size_t to) {
    emit("%-28s %5s %3s %9s %9s %9s %10s %7s %7s %6s %7s\n", "design", "DEPTH", "Q", "accepted", "worst", "slot rule",
         "saturation", "loaded", "head", "body", "hold");
    emit("%-28s %5s %3s %9s %9s %9s %10s %7s %7s %6s %7s\n", "", "", "", "ppm", "seed ppm", "ppm", "ppm", "latency",
         "latency", "latency", "cycles");
    for (size_t i = from; i < to; i++) {
      const Row& row = rows[i];
      emit("%-28s %5d %3s %9.0f %9.0f %9.0f %10.0f %7.1f %7lld %6lld %7.1f\n", row.label.c_str(), row.depth,
           queue_text(row).c_str(), row.accepted_ppm, row.accepted_min_ppm, row.slot_ppm, row.saturation_ppm,
           row.loaded_latency, static_cast<long long>(row.head_latency), static_cast<long long>(row.body_latency),
           row.hold_cycles);
    }
  };
  emit("\n\nLink-rate workload, first designs, %d frames of 1000 cycles after 2 of warm-up, mean of %d seeds\n\n",
       frames, seeds);
  print_rows(0, first_revision);
  emit("\nLink-rate workload, throughput revision on the plain pick, %d frames after 2 of warm-up, "
       "mean of %d seeds\n\n", frames, seeds);
  print_rows(first_revision, first_extra);
  emit("\nFurther combinations, DEPTH 6, Q 16, %d frames after 2 of warm-up, mean of %d seeds\n\n", frames, seeds);
  print_rows(first_extra, rows.size());
  emit("\naccepted: flits on rx per million port-cycles over the measured frames\n");
  emit("worst seed: lowest seed's figure\n");
  emit("slot rule: accepted when each input may send only in the 781 link slots of a frame, one flit a slot\n");
  emit("saturation: every input kept 24 flits ahead, as in the testbench, over the same frames\n");
  emit("loaded latency: mean head latency from rx to tx in the link-rate run\n");
  emit("head and body latency: one packet in an idle router, its body sent after the head has left\n");
  emit("hold: cycles from VA grant to tail grant\n");
  emit("Q: output queue words, - where the output takes one flit a cycle\n");
  emit("all four: speedup, request vector, ready rank and a cap of 2 output VCs an input may hold\n");
  emit("          (exceeded only by the hop rule T1)\n");
  emit("no cap: the other three\n");
  for (const Row& row : rows) {
    bool plain = row.design == PLAIN || row.design == STEERED;
    if (plain ? row.head_latency != 7 : row.head_latency > 7) {
      std::printf("FAIL: %s, DEPTH %d: uncontended head latency %lld\n", row.label.c_str(), row.depth,
                  static_cast<long long>(row.head_latency));
      passed = false;
    }
  }

  // where the cycles go at DEPTH 6
  std::vector<const Row*> state_rows;
  for (const Row& row : rows) {
    bool base = row.design == PLAIN && row.combination.label[0] == '\0';
    bool revision = row.combination.label[0] != '\0' && (row.queue == 0 || row.queue == 16);
    if (row.depth == 6 && (base || revision)) {
      state_rows.push_back(&row);
    }
  }
  emit("\nInput VC cycles by state and output VC hold, link-rate workload, DEPTH 6, Q 16, %d frames, "
       "mean of %d seeds\n\n", frames, seeds);
  emit("%-28s %9s %7s %7s %7s %7s %7s %7s", "design", "accepted", "hold", "flits a", "second", "VC 0", "VC 1-3",
       "host");
  for (int s = 0; s < VC_STATES; s++) {
    emit(" %9s", state_column[s]);
  }
  emit("\n%-28s %9s %7s %7s %7s %7s %7s %7s\n", "", "ppm", "cycles", "packet", "grants", "busy", "busy", "busy");
  for (const Row* row : state_rows) {
    emit("%-28s %9.0f %7.1f %7.2f %6.1f%% %6.1f%% %6.1f%% %6.1f%%", row->label.c_str(), row->accepted_ppm,
         row->hold_cycles, row->flits_per_packet, 100.0 * row->second_share, 100.0 * row->fabric_vc0_busy,
         100.0 * row->fabric_vc123_busy, 100.0 * row->host_busy);
    for (int s = 0; s < VC_STATES; s++) {
      emit(" %8.1f%%", 100.0 * row->state_share[s]);
    }
    emit("\n");
  }
  emit("\nsecond grants: share of granted flits that were an output's second grant in the cycle\n");
  emit("busy: share of cycles in which fabric output VC 0, fabric output VCs 1 to 3 and the host output's\n");
  emit("      VCs are owned\n");
  for (int s = 0; s < VC_STATES; s++) {
    emit("%-10s %s\n", state_column[s], state_name[s]);
  }
  emit("\nInputs that own more output VCs than the cap (allowed by the hop rule), DEPTH 6\n\n");
  emit("%-28s %3s %12s %12s\n", "design", "cap", "most owned", "input-cycles");
  for (const Row* row : state_rows) {
    if (row->combination.cap > 0) {
      emit("%-28s %3d %12d %11.2f%%\n", row->label.c_str(), row->combination.cap, row->owned_max,
           100.0 * row->above_cap_share);
    }
  }

  // offer less than the link rate
  struct Load {
    const Row* row;
    int flits;
    double accepted_ppm = 0;
    double backlog = 0;
    double latency = 0;
  };
  std::vector<Load> loads;
  for (const Row* row : state_rows) {
    for (int flits : {500, 600, 700}) {
      loads.push_back(Load{row, flits});
    }
  }
  std::printf("measuring lower offered loads\n");
  std::fflush(stdout);
  run_parallel(loads.size(), threads, [&](size_t i) {
    std::vector<Result> results;
    double latency_sum = 0;
    double latency_count = 0;
    for (int seed = 1; seed <= seeds; seed++) {
      Settings set = row_settings(*loads[i].row);
      set.frame_flits = loads[i].flits;
      set.frames = frames;
      set.seed = static_cast<uint64_t>(seed);
      Router router(set);
      results.push_back(router.run_workload());
      latency_sum += static_cast<double>(router.head_latency_sum);
      latency_count += static_cast<double>(router.head_count);
    }
    loads[i].accepted_ppm = mean_ppm(results, nullptr, nullptr, &loads[i].backlog);
    loads[i].latency = latency_sum / latency_count;
  });
  emit("\nOffered load below the link rate (flits per input and frame), DEPTH 6, Q 16, %d frames, mean of %d seeds\n\n",
       frames, seeds);
  emit("%-28s", "design");
  for (int flits : {500, 600, 700}) {
    emit(" %9d %8s %7s", flits, "backlog", "latency");
  }
  emit("\n");
  for (size_t i = 0; i < loads.size(); i += 3) {
    emit("%-28s", loads[i].row->label.c_str());
    for (size_t k = i; k < i + 3; k++) {
      emit(" %9.0f %8.0f %7.1f", loads[k].accepted_ppm, loads[k].backlog, loads[k].latency);
    }
    emit("\n");
  }
  emit("\neach load: accepted ppm, flits left upstream at the end, mean head latency in cycles\n");

  // show how the workload's own choices move the figure
  struct Variant {
    const char* label;
    bool own_draws;
    int fabric_min_hops;
    Mix mix;
    bool slots_only;
  };
  const std::vector<Variant> variants = {
      {"testbench's draws", false, 0, MIX_TABLE, false},
      {"testbench's draws, slot rule", false, 0, MIX_TABLE, true},
      {"own draws", true, 0, MIX_TABLE, false},
      {"own draws, fabric hop counts from 1", true, 1, MIX_TABLE, false},
      {"first model's mix", true, 0, MIX_UNIFORM, false},
  };
  std::vector<const Row*> variant_rows;
  for (const Row& row : rows) {
    if (row.depth == 6 && ((row.design == PLAIN && row.combination.label[0] == '\0') ||
                           (std::string(row.combination.label) == "no cap, any two" && row.queue == 16))) {
      variant_rows.push_back(&row);
    }
  }
  constexpr int VARIANT_SEEDS = 10;
  std::vector<double> variant_ppm(variants.size() * variant_rows.size());
  std::printf("measuring workload variants\n");
  std::fflush(stdout);
  run_parallel(variant_ppm.size(), threads, [&](size_t job) {
    const Variant& variant = variants[job % variants.size()];
    const Row& row = *variant_rows[job / variants.size()];
    std::vector<Result> results;
    for (int seed = 1; seed <= VARIANT_SEEDS; seed++) {
      Settings set = row_settings(row);
      set.frames = frames;
      set.seed = static_cast<uint64_t>(seed);
      set.bench_stream = !variant.own_draws;
      set.fabric_min_hops = variant.fabric_min_hops;
      set.mix = variant.mix;
      set.slots_only = variant.slots_only;
      Router router(set);
      results.push_back(router.run_workload());
    }
    variant_ppm[job] = mean_ppm(results);
  });
  emit("\nWorkload variants, DEPTH 6, %d frames after 2 of warm-up, mean of %d seeds\n\n", frames, VARIANT_SEEDS);
  emit("%-40s", "workload");
  for (const Row* row : variant_rows) {
    emit(" %18s", row->label.c_str());
  }
  emit("\n%-40s", "");
  for (const Row* row : variant_rows) {
    emit(" %18s", row->queue > 0 ? "Q 16, ppm" : "ppm");
  }
  emit("\n");
  for (size_t v = 0; v < variants.size(); v++) {
    emit("%-40s", variants[v].label);
    for (size_t r = 0; r < variant_rows.size(); r++) {
      emit(" %18.0f", variant_ppm[r * variants.size() + v]);
    }
    emit("\n");
  }
  emit("\nslot rule: an input sends only in the 781 link slots of a frame\n");
  emit("own draws: the same workload drawn by the model's generator\n");
  emit("fabric hop counts from 1: a fabric input carries no packet of hop count 0\n");
  emit("first model's mix: hop counts 1 to 3 uniform on fabric inputs, 4096 host flows, no route table\n");

  // find where the cycles go in the first designs, with the bounds
  std::vector<Cause> causes = {
      Cause{"a plain", PLAIN, 6, false},
      Cause{"c speculative", SPECULATIVE, 6, false},
      Cause{"c speculative", SPECULATIVE, 16, false},
      Cause{"a plain, free VC", PLAIN, 6, true},
      Cause{"RGA 1 iteration", MATCHING, 6, false, 1},
      Cause{"RGA 4 iterations", MATCHING, 6, false, 4},
      Cause{"RGA 4, free VC", MATCHING, 6, true, 4},
  };
  int cause_frames = frames / 2 > 10 ? frames / 2 : 10;
  std::printf("measuring the bounds\n");
  std::fflush(stdout);
  run_parallel(causes.size(), threads, [&](size_t i) { measure_cause(causes[i], cause_frames); });
  emit("\nBounds on the first designs, link-rate workload, seed 1, %d frames\n", cause_frames);
  emit("(free VC: a fabric packet may take any free output VC at or above its hop count, and a host packet\n");
  emit(" any. This breaks the hop rule and the per-flow VC, and is shown as a bound only.)\n\n");
  emit("%-28s", "");
  for (const Cause& cause : causes) {
    emit(" %16s", cause.label);
  }
  emit("\n%-28s", "DEPTH");
  for (const Cause& cause : causes) {
    emit(" %16d", cause.depth);
  }
  emit("\n%-28s", "accepted ppm");
  for (const Cause& cause : causes) {
    emit(" %16.0f", cause.accepted_ppm);
  }
  emit("\n");
  for (int s = 0; s < VC_STATES; s++) {
    if (s == WAIT_CAPPED) {
      continue;
    }
    emit("%-28s", state_name[s]);
    for (const Cause& cause : causes) {
      emit(" %15.1f%%", 100.0 * cause.state_share[s]);
    }
    emit("\n");
  }
  emit("%-28s", "output VC hold, cycles");
  for (const Cause& cause : causes) {
    emit(" %16.1f", cause.hold_cycles);
  }
  emit("\n");

  // run the starvation case
  emit("\nThree inputs at one output: A (port %d) sends to X (port %d) and Y (port %d),", CASE_A, CASE_X, CASE_Y);
  emit(" B (port %d) and C (port %d) to X,\n", CASE_B, CASE_C);
  emit("flits granted over 2000 cycles, DEPTH 6\n\n");
  emit("%-20s %7s %7s %7s %7s\n", "design", "A to X", "A to Y", "B to X", "C to X");
  bool starved_without_fix = false;
  bool served_with_fix = true;
  struct Case {
    Design design;
    bool steer_fix;
  };
  for (Case item : {Case{PLAIN, true}, Case{STEERED, false}, Case{STEERED, true}, Case{SPECULATIVE, true}}) {
    StarveResult worst;
    worst.a_to_x = -1;
    for (int offset = 0; offset < 8; offset++) {
      StarveResult result = run_starvation(item.design, item.steer_fix, 6, offset, false);
      if (worst.a_to_x < 0 || result.a_to_x < worst.a_to_x) {
        worst = result;
      }
    }
    emit("%-20s %7lld %7lld %7lld %7lld\n", design_name(item.design, item.steer_fix),
         static_cast<long long>(worst.a_to_x), static_cast<long long>(worst.a_to_y),
         static_cast<long long>(worst.b_to_x), static_cast<long long>(worst.c_to_x));
    if (item.design == STEERED && !item.steer_fix && worst.a_to_x == 0) {
      starved_without_fix = true;
    }
    if (worst.a_to_x < worst.cycles / 8) {
      if (item.design != STEERED || item.steer_fix) {
        served_with_fix = false;
      }
    }
  }
  emit("\n(worst of 8 start offsets of the flow to Y)\n");
  if (!starved_without_fix) {
    std::printf("FAIL: the steered pick without the fix did not starve input A\n");
    passed = false;
  }
  if (!served_with_fix) {
    std::printf("FAIL: input A is starved at X in a design that should serve it\n");
    passed = false;
  }

  // show the pattern once
  std::printf("\nsteered pick without the fix, output X:\n");
  for (int offset = 0; offset < 8; offset++) {
    StarveResult result = run_starvation(STEERED, false, 6, offset, false);
    if (result.a_to_x == 0) {
      run_starvation(STEERED, false, 6, offset, true);
      break;
    }
  }

  // check the pair rule on output 0 and the queue limit
  struct PairCase {
    const char* label;
    PairForm pair;
    bool exclusion;
    bool queue_limit;
    bool expect_collisions;
    bool expect_overflows;
    PairCheck result;
  };
  std::vector<PairCase> pair_cases = {
      {"any two", ANY_TWO, true, true, false, false, {}},
      {"per row", ONE_PER_ROW, true, true, false, false, {}},
      {"any two, no exclusion", ANY_TWO, false, true, true, false, {}},
      {"any two, no queue limit", ANY_TWO, true, false, false, true, {}},
  };
  std::printf("checking the pair rule and the queue limit\n");
  run_parallel(pair_cases.size(), threads, [&](size_t i) {
    pair_cases[i].result = run_pair_check(pair_cases[i].pair, pair_cases[i].exclusion, pair_cases[i].queue_limit, 4, 8);
  });
  emit("\nConfiguration response every 8 cycles on output 0, all four parts, saturated, DEPTH 6, Q 4, 20 frames\n\n");
  emit("%-26s %10s %12s %12s %9s\n", "pair form", "responses", "tile 1 with", "words over", "expected");
  emit("%-26s %10s %12s %12s %9s\n", "", "sent", "response", "the queue", "");
  for (const PairCase& item : pair_cases) {
    bool collisions = item.result.collisions > 0;
    bool overflows = item.result.overflows > 0;
    bool as_expected = collisions == item.expect_collisions && overflows == item.expect_overflows &&
                       item.result.responses > 0;
    emit("%-26s %10lld %12lld %12lld %9s\n", item.label, static_cast<long long>(item.result.responses),
         static_cast<long long>(item.result.collisions), static_cast<long long>(item.result.overflows),
         as_expected ? "yes" : "NO");
    if (!as_expected) {
      std::printf("FAIL: pair check '%s' not as expected\n", item.label);
      passed = false;
    }
  }
  emit("\nThe two last rows drop a rule on purpose and must show the fault.\n");

  // check the cap's hop rule on a ring
  struct RingCase {
    const char* label;
    Combination combination;
    bool expect_lock;
    RingResult result[3];
  };
  std::vector<RingCase> ring_cases = {
      {"first VA, no cap", BASE, false, {}},
      {"vector+cap", {"", 1, ANY_TWO, true, 2, false}, false, {}},
      {"all four, any two", {"", 2, ANY_TWO, true, 2, true}, false, {}},
      {"vector+cap, no hop rule", {"", 1, ANY_TWO, true, 2, false, false}, true, {}},
      {"no cap, any two", {"", 2, ANY_TWO, true, 0, true}, false, {}},
      {"all four, no hop rule", {"", 2, ANY_TWO, true, 2, true, false}, true, {}},
  };
  constexpr int64_t RING_CYCLES = 200000;
  std::printf("checking the hop rule on a ring of five routers\n");
  run_parallel(ring_cases.size() * 3, threads, [&](size_t job) {
    RingCase& item = ring_cases[job / 3];
    item.result[job % 3] = run_ring(item.combination, 4, job % 3 + 1, RING_CYCLES);
  });
  emit("\nFive routers in a ring, each host sending packets 1 to 4 hops on, DEPTH 4, up to %lld cycles, seeds 1-3\n\n",
       static_cast<long long>(RING_CYCLES));
  emit("%-26s %12s %12s %12s %9s %9s\n", "design", "seed 1", "seed 2", "seed 3", "most", "expected");
  emit("%-26s %12s %12s %12s %9s %9s\n", "", "", "", "", "owned", "");
  for (const RingCase& item : ring_cases) {
    emit("%-26s", item.label);
    bool locked_any = false;
    bool locked_all = true;
    int most = 0;
    for (const RingResult& result : item.result) {
      char text[32];
      if (result.locked) {
        std::snprintf(text, sizeof text, "lock @%lld", static_cast<long long>(result.locked_at));
      } else {
        std::snprintf(text, sizeof text, "%lld out", static_cast<long long>(result.ejected));
      }
      emit(" %12s", text);
      locked_any = locked_any || result.locked;
      locked_all = locked_all && result.locked;
      most = std::max(most, result.owned_max);
    }
    bool as_expected = item.expect_lock ? locked_all : !locked_any;
    emit(" %9d %9s\n", most, as_expected ? "yes" : "NO");
    if (!as_expected) {
      std::printf("FAIL: ring case '%s' not as expected\n", item.label);
      passed = false;
    }
  }
  emit("\nlock @N: no flit granted anywhere for 2000 cycles after cycle N\n");
  emit("N out: flits delivered to the hosts\n");
  emit("The rows without the hop rule must lock.\n");

  if (!loop_section(frames, seeds, threads)) {
    passed = false;
  }

  if (results_file) {
    std::fclose(results_file);
  }
  if (!passed) {
    std::printf("FAIL: see above\n");
    return 1;
  }
  std::printf("PASS: head latency 7 on the plain pick, starvation, pair, queue and ring checks as expected\n");
  return 0;
}
