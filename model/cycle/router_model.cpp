// Router cycle model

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
constexpr int MAX_DEPTH = 16;
constexpr int FRAME = 1000;
constexpr int LINK_SLOTS = 781;
constexpr int RING = 32;
constexpr int HOST_FLOWS = 4096;
constexpr int SATURATED_BACKLOG = 256;

// Grant in cycle c puts the flit on tx in c + 2. The receiver pulses the
// credit 4 cycles later and the counter shows it one cycle after that.
constexpr int TX_AFTER_GRANT = 2;
constexpr int RECEIVER_DELAY = 4;
constexpr int CREDIT_VISIBLE = TX_AFTER_GRANT + RECEIVER_DELAY + 1;

// A flit on rx in cycle k can be picked in k + 2, and its head can ask for VA in k + 3
constexpr int FIFO_VISIBLE = 2;
constexpr int ROUTE_READY = 3;

enum Design { PLAIN, STEERED, SPECULATIVE, MATCHING };

enum VcState { IDLE, ARRIVING, WAIT_OUTPUT_VC, WAIT_FLIT, WAIT_CREDIT, READY, VC_STATES };

const char* const state_name[VC_STATES] = {"empty", "head in RC", "head waits for output VC",
                                           "owns, waits for a flit", "owns, waits for a credit",
                                           "owns, can request the switch"};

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

const char* row_name(Design design, bool steer_fix, bool spec_low_priority) {
  if (design == SPECULATIVE && !spec_low_priority) {
    return "c spec, equal rank";
  }
  return design_name(design, steer_fix);
}

struct Random {
  uint64_t state;

  explicit Random(uint64_t seed) : state(seed * 0x9e3779b97f4a7c15ULL + 12345) {}

  uint64_t next() {
    uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
  }

  int below(int n) { return static_cast<int>(next() % static_cast<uint64_t>(n)); }
};

struct Flit {
  bool head = false;
  bool tail = false;
  int out_port = 0;
  int out_vc = 0;
  int64_t rx_cycle = 0;
  int64_t packet = 0;
};

struct Fifo {
  Flit slot[MAX_DEPTH];
  int first = 0;
  int count = 0;

  Flit& front() { return slot[first]; }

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
  bool steered = false;
  bool hold = false;
};

struct Request {
  bool valid = false;
  bool spec = false;
  int vc = 0;
  int port = 0;
  int out_vc = 0;
};

struct Flow {
  int vc = 0;
  int port = 0;
  int hops = 0;
};

struct Upstream {
  std::deque<Flit> queue[VCS];
  int credit[VCS] = {};
  int pointer = 0;
  int remaining = 0;
  int packet_vc = 0;
  int packet_port = 0;
  int packet_out_vc = 0;
  int64_t packet = 0;
  bool packet_first = false;
  int backlog = 0;
  std::vector<Flow> flows;
};

struct Settings {
  Design design = PLAIN;
  int depth = 4;
  bool steer_fix = true;
  bool spec_low_priority = true;
  bool free_vc = false;
  int iterations = 1;
  int upstream_delay = 4;
  int slots = LINK_SLOTS;
  bool single_input = false;
  bool saturated = false;
  int warm_frames = 20;
  int frames = 200;
  uint64_t seed = 1;
};

struct Result {
  int64_t accepted = 0;
  int64_t offered = 0;
  int64_t port_cycles = 0;
  int64_t backlog_start = 0;
  int64_t backlog_end = 0;

  double ppm(int64_t flits) const { return 1e6 * static_cast<double>(flits) / static_cast<double>(port_cycles); }
};

void fail(const char* what, int64_t cycle) {
  std::fprintf(stderr, "model error in cycle %lld: %s\n", static_cast<long long>(cycle), what);
  std::exit(2);
}

class Router {
 public:
  explicit Router(const Settings& settings) : set(settings), random(settings.seed) {
    for (int p = 0; p < PORTS; p++) {
      for (int v = 0; v < VCS; v++) {
        credit[p][v] = set.depth;
        upstream[p].credit[v] = set.depth;
        open_packet[p][v] = -1;
      }
    }
    upstream[0].flows.resize(HOST_FLOWS);
    for (Flow& flow : upstream[0].flows) {
      flow.vc = random.below(VCS);
      flow.port = 1 + random.below(PORTS - 1);
    }
  }

  Result run_workload();
  void add_directed_flow(int input, int vc, int port, int hops);
  void step();

  const Settings set;
  Random random;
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

  int credit[PORTS][VCS];
  bool busy[PORTS][VCS] = {};
  int vc_pointer[PORTS][VCS] = {};
  int sa_pointer[PORTS] = {};
  int64_t open_packet[PORTS][VCS];

  int credit_return[RING][PORTS][VCS] = {};
  int upstream_return[RING][PORTS][VCS] = {};
  Upstream upstream[PORTS];

  bool directed = false;
  std::vector<Flow> directed_flows[PORTS];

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

  // trace of one output
  int trace_port = -1;
  int64_t trace_until = 0;

  bool eligible(int port, int vc) const;
  void census();
  void match();

 private:
  bool slot(int64_t when) const;
  void generate(int port);
  void send(int port);
  int round_robin(int port, int start, bool (*accept)(const Router&, int, int, int), int avoid) const;
  void pick(int port, bool granted, int granted_vc, const Request& old_request);
};

bool Router::slot(int64_t when) const {
  if (set.saturated) {
    return true;
  }
  int64_t phase = when % FRAME;
  return (phase * set.slots) / FRAME != ((phase + 1) * set.slots) / FRAME;
}

void Router::add_directed_flow(int port, int vc, int out_port, int hops) {
  directed = true;
  Flow flow;
  flow.vc = vc;
  flow.port = out_port;
  flow.hops = hops;
  directed_flows[port].push_back(flow);
}

// Offer one flit from the traffic source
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
    next_packet++;
    up.packet = next_packet;
    if (port == 0) {
      const Flow& flow = up.flows[random.below(HOST_FLOWS)];
      up.packet_vc = flow.vc;
      up.packet_port = flow.port;
      up.packet_out_vc = 0;
    } else {
      int out = random.below(PORTS - 1);
      up.packet_port = out >= port ? out + 1 : out;
      up.packet_vc = random.below(VCS);
      int hops = up.packet_port == 0 ? 1 + random.below(4) : 1 + random.below(3);
      up.packet_out_vc = up.packet_port == 0 ? up.packet_vc : hops;
    }
  }

  Flit flit;
  flit.head = up.packet_first;
  flit.tail = up.remaining == 1;
  flit.out_port = up.packet_port;
  flit.out_vc = up.packet_out_vc;
  flit.packet = up.packet;
  up.queue[up.packet_vc].push_back(flit);
  up.packet_first = false;
  up.remaining--;
  up.backlog++;
  if (cycle >= window_start && cycle < window_end) {
    offered++;
  }
}

// Send one flit on rx, round-robin over VCs with a flit and a credit
void Router::send(int port) {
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
    flit.rx_cycle = cycle;
    InputVc& in = input[port][v];
    if (in.fifo.count >= set.depth) {
      fail("input FIFO overflow", cycle);
    }
    in.fifo.push(flit);
    if (cycle >= window_start && cycle < window_end) {
      accepted++;
    }
    return;
  }
}

bool Router::eligible(int port, int vc) const {
  const InputVc& in = input[port][vc];
  if (!in.owns || in.fifo.count == 0) {
    return false;
  }
  const Flit& flit = in.fifo.slot[in.fifo.first];
  if (flit.rx_cycle + FIFO_VISIBLE > cycle) {
    return false;
  }
  return credit[in.own_port][in.own_vc] >= 1;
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

bool accept_steered(const Router& router, int port, int vc, int avoid) {
  return router.eligible(port, vc) && router.input[port][vc].own_port != avoid;
}

bool accept_va(const Router& router, int port, int vc, int) {
  const InputVc& in = router.input[port][vc];
  if (in.owns || in.fifo.count == 0) {
    return false;
  }
  const Flit& flit = in.fifo.slot[in.fifo.first];
  return flit.head && flit.rx_cycle + ROUTE_READY <= router.cycle + 1;
}

// Form the requests registered at the end of this cycle
void Router::pick(int port, bool granted, int granted_vc, const Request& old_request) {
  if (granted) {
    pick_pointer[port] = (granted_vc + 1) % VCS;
  }

  // pick the VA request, skipping a VC whose request is granted now
  Request va;
  int va_vc = -1;
  for (int k = 0; k < VCS; k++) {
    int v = (va_pointer[port] + k) % VCS;
    bool pending = va_request[port].valid && va_request[port].vc == v && va_granted[port];
    if (!pending && accept_va(*this, port, v, 0)) {
      va_vc = v;
      break;
    }
  }
  if (va_vc >= 0) {
    const Flit& flit = input[port][va_vc].fifo.front();
    va.valid = true;
    va.vc = va_vc;
    va.port = flit.out_port;
    va.out_vc = flit.out_vc;
    va_pointer[port] = (va_vc + 1) % VCS;
  }

  // request every eligible VC when the allocator matches
  if (set.design == MATCHING) {
    for (int v = 0; v < VCS; v++) {
      request_vector[port][v] = eligible(port, v);
    }
    va_request[port] = va;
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
  } else {
    choice = round_robin(port, pick_pointer[port], accept_eligible, -1);
  }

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

  va_request[port] = va;
  sa_request[port] = sa;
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

  // offer and send on every rx link
  for (int p = 0; p < PORTS; p++) {
    if (!slot(now)) {
      continue;
    }
    if (set.saturated || directed) {
      if (directed) {
        generate(p);
      } else {
        while (upstream[p].backlog < SATURATED_BACKLOG && !(set.single_input && p != 1)) {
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

  // allocate free output VCs, round-robin over requesting inputs
  for (int p = 0; p < PORTS; p++) {
    va_granted[p] = false;
  }
  for (int out = 0; out < PORTS; out++) {
    for (int ov = 0; ov < VCS; ov++) {
      if (busy[out][ov]) {
        continue;
      }
      for (int k = 0; k < PORTS; k++) {
        int p = (vc_pointer[out][ov] + k) % PORTS;
        const Request& va = va_request[p];
        bool match = set.free_vc ? (out == 0 || va.out_vc <= ov) : va.out_vc == ov;
        if (va.valid && !va_granted[p] && va.port == out && match) {
          va_granted[p] = true;
          va_granted_vc[p] = ov;
          busy[out][ov] = true;
          hold_start[out][ov] = now;
          vc_pointer[out][ov] = (p + 1) % PORTS;
          break;
        }
      }
    }
  }

  // allocate the switch, round-robin per output, speculative requests last
  bool granted[PORTS] = {};
  if (set.design == MATCHING) {
    match();
    for (int p = 0; p < PORTS; p++) {
      granted[p] = sa_request[p].valid;
    }
  }
  for (int out = 0; out < PORTS && set.design != MATCHING; out++) {
    int winner = -1;
    for (int pass = 0; pass < 2 && winner < 0; pass++) {
      for (int k = 0; k < PORTS; k++) {
        int p = (sa_pointer[out] + k) % PORTS;
        const Request& sa = sa_request[p];
        if (!sa.valid || sa.port != out) {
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
    sa_pointer[out] = (winner + 1) % PORTS;
  }

  if (trace_port >= 0 && now < trace_until) {
    std::printf("  cycle %3lld  output %d  requests", static_cast<long long>(now), trace_port);
    for (int p = 0; p < PORTS; p++) {
      if (sa_request[p].valid && sa_request[p].port == trace_port) {
        std::printf(" %d", p);
      }
    }
    int winner = -1;
    for (int p = 0; p < PORTS; p++) {
      if (granted[p] && sa_request[p].port == trace_port) {
        winner = p;
      }
    }
    std::printf("  winner %d  pointer now %d\n", winner, sa_pointer[trace_port]);
  }

  // move granted flits to the spine and take the credits
  for (int p = 0; p < PORTS; p++) {
    if (!granted[p]) {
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
    credit_return[(now + CREDIT_VISIBLE) % RING][sa.port][sa.out_vc]++;
    upstream_return[(now + 1 + set.upstream_delay) % RING][p][sa.vc]++;
    granted_from[p][sa.vc]++;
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
      int64_t latency = now + TX_AFTER_GRANT - flit.rx_cycle;
      head_latency_sum += latency;
      head_count++;
      if (latency > head_latency_max) {
        head_latency_max = latency;
      }
    } else {
      if (open != flit.packet) {
        fail("flit of another packet on an owned output VC", now);
      }
      int64_t latency = now + TX_AFTER_GRANT - flit.rx_cycle;
      if (latency > body_latency_max) {
        body_latency_max = latency;
      }
    }
    if (flit.tail) {
      if (now >= window_start && now < window_end) {
        hold_sum += now - hold_start[sa.port][sa.out_vc];
        hold_packets++;
      }
      open = -1;
      busy[sa.port][sa.out_vc] = false;
      in.owns = false;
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
          state = flit.rx_cycle + ROUTE_READY > cycle ? ARRIVING : WAIT_OUTPUT_VC;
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
  while (cycle < window_end) {
    if (cycle == window_start) {
      for (int p = 0; p < PORTS; p++) {
        result.backlog_start += upstream[p].backlog;
      }
    }
    step();
  }
  for (int p = 0; p < PORTS; p++) {
    result.backlog_end += upstream[p].backlog;
  }
  result.accepted = accepted;
  result.offered = offered;
  result.port_cycles = static_cast<int64_t>(set.single_input ? 1 : PORTS) * set.frames * FRAME;
  return result;
}

struct Row {
  Design design;
  bool steer_fix;
  int depth;
  bool spec_low_priority = true;
  double accepted_ppm = 0;
  double accepted_min_ppm = 0;
  double offered_ppm = 0;
  double backlog = 0;
  double fast_upstream_ppm = 0;
  double saturation_ppm = 0;
  double loaded_latency = 0;
  int64_t head_latency = 0;
  int64_t body_latency = 0;
};

// Send one packet through an idle router, its body after the head has left
void measure_latency(Row& row) {
  Settings set;
  set.design = row.design;
  set.spec_low_priority = row.spec_low_priority;
  set.depth = row.depth;
  set.saturated = true;
  Router router(set);
  router.directed = true;
  for (int i = 0; i < 3; i++) {
    Flit flit;
    flit.head = i == 0;
    flit.tail = i == 2;
    flit.out_port = 2;
    flit.out_vc = 1;
    flit.packet = 1;
    router.upstream[1].queue[0].push_back(flit);
    while (router.cycle < 20 * (i + 1)) {
      router.step();
    }
  }
  row.head_latency = router.head_latency_max;
  row.body_latency = router.body_latency_max;
}

double mean_ppm(const std::vector<Result>& results, double& minimum, double& offered, double& backlog) {
  double sum = 0;
  minimum = 1e9;
  offered = 0;
  backlog = 0;
  for (const Result& r : results) {
    double ppm = r.ppm(r.accepted);
    sum += ppm;
    offered += r.ppm(r.offered);
    backlog += static_cast<double>(r.backlog_end);
    if (ppm < minimum) {
      minimum = ppm;
    }
  }
  double count = static_cast<double>(results.size());
  offered /= count;
  backlog /= count;
  return sum / count;
}

void measure_row(Row& row, int frames, int seeds) {
  std::vector<Result> link_rate;
  std::vector<Result> fast;
  double latency_sum = 0;
  int64_t latency_count = 0;
  for (int seed = 1; seed <= seeds; seed++) {
    Settings set;
    set.design = row.design;
    set.steer_fix = row.steer_fix;
    set.spec_low_priority = row.spec_low_priority;
    set.depth = row.depth;
    set.frames = frames;
    set.seed = static_cast<uint64_t>(seed);
    Router router(set);
    link_rate.push_back(router.run_workload());
    latency_sum += static_cast<double>(router.head_latency_sum);
    latency_count += router.head_count;

    set.upstream_delay = 1;
    Router quick(set);
    fast.push_back(quick.run_workload());
  }
  double ignore_min = 0;
  double ignore_offered = 0;
  double ignore_backlog = 0;
  row.accepted_ppm = mean_ppm(link_rate, row.accepted_min_ppm, row.offered_ppm, row.backlog);
  row.fast_upstream_ppm = mean_ppm(fast, ignore_min, ignore_offered, ignore_backlog);
  row.loaded_latency = latency_sum / static_cast<double>(latency_count);

  Settings set;
  set.design = row.design;
  set.steer_fix = row.steer_fix;
  set.spec_low_priority = row.spec_low_priority;
  set.depth = row.depth;
  set.saturated = true;
  set.frames = frames / 2 > 10 ? frames / 2 : 10;
  Router router(set);
  Result result = router.run_workload();
  row.saturation_ppm = result.ppm(result.accepted);
  measure_latency(row);
}

// Show where the input VCs spend their cycles
struct Cause {
  const char* label;
  Design design;
  int depth;
  bool free_vc;
  int iterations = 1;
  double accepted_ppm = 0;
  double state_share[VC_STATES] = {};
  double fabric_vc0_busy = 0;
  double fabric_vc123_busy = 0;
  double host_busy = 0;
  double hold_cycles = 0;
  double flits_per_packet = 0;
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
  double cycles = static_cast<double>(frames) * FRAME;
  double vc123 = 0;
  double vc0 = 0;
  double host = 0;
  for (int p = 1; p < PORTS; p++) {
    vc0 += static_cast<double>(router.output_busy[p][0]);
    for (int v = 1; v < VCS; v++) {
      vc123 += static_cast<double>(router.output_busy[p][v]);
    }
  }
  for (int v = 0; v < VCS; v++) {
    host += static_cast<double>(router.output_busy[0][v]);
  }
  cause.fabric_vc0_busy = vc0 / (7 * cycles);
  cause.fabric_vc123_busy = vc123 / (21 * cycles);
  cause.host_busy = host / (4 * cycles);
  cause.hold_cycles = static_cast<double>(router.hold_sum) / static_cast<double>(router.hold_packets);
  cause.flits_per_packet = static_cast<double>(router.hold_flits) / static_cast<double>(router.hold_packets);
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

}  // namespace

int main(int argc, char** argv) {
  int frames = 400;
  int seeds = 3;
  int threads = 2;
  const char* out_path = nullptr;
  std::string command = "router_model";
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--frames" && i + 1 < argc) {
      frames = std::atoi(argv[++i]);
    } else if (arg == "--seeds" && i + 1 < argc) {
      seeds = std::atoi(argv[++i]);
    } else if (arg == "--threads" && i + 1 < argc) {
      threads = std::atoi(argv[++i]);
    } else if (arg == "--out" && i + 1 < argc) {
      out_path = argv[++i];
    } else if (arg == "--command" && i + 1 < argc) {
      command = argv[++i];
    } else {
      std::fprintf(stderr, "usage: %s [--frames N] [--seeds N] [--threads N] [--out FILE] [--command TEXT]\n", argv[0]);
      return 2;
    }
  }
  if (frames < 1 || seeds < 1 || threads < 1) {
    std::fprintf(stderr, "frames, seeds and threads must be positive\n");
    return 2;
  }
  if (out_path) {
    results_file = std::fopen(out_path, "w");
    if (!results_file) {
      std::fprintf(stderr, "cannot write %s\n", out_path);
      return 2;
    }
    std::fprintf(results_file, "Generated by %s, do not edit.\n\n", command.c_str());
  }

  // list the designs
  std::vector<Row> rows;
  for (Design design : {PLAIN, STEERED, SPECULATIVE}) {
    for (int depth = 3; depth <= 6; depth++) {
      rows.push_back(Row{design, true, depth});
    }
  }
  for (int depth = 3; depth <= 6; depth++) {
    rows.push_back(Row{STEERED, false, depth});
  }
  for (int depth = 3; depth <= 6; depth++) {
    rows.push_back(Row{SPECULATIVE, true, depth, false});
  }

  // measure them on the given threads
  std::printf("measuring %zu designs over %d frames after 20 of warm-up, %d seeds, %d threads\n", rows.size(), frames,
              seeds, threads);
  std::fflush(stdout);
  std::atomic<size_t> next_row{0};
  auto worker = [&]() {
    for (size_t i = next_row++; i < rows.size(); i = next_row++) {
      measure_row(rows[i], frames, seeds);
      std::printf("  done: %s, DEPTH %d\n", row_name(rows[i].design, rows[i].steer_fix, rows[i].spec_low_priority),
                  rows[i].depth);
      std::fflush(stdout);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back(worker);
  }
  for (std::thread& t : pool) {
    t.join();
  }

  // print the table
  emit("Link-rate workload, %d frames of 1000 cycles after 20 of warm-up, mean of %d seeds\n\n", frames, seeds);
  emit("%-20s %5s %9s %9s %9s %8s %9s %10s %7s %7s %6s\n", "design", "DEPTH", "accepted", "worst", "offered",
       "backlog", "upstream1", "saturation", "loaded", "head", "body");
  emit("%-20s %5s %9s %9s %9s %8s %9s %10s %7s %7s %6s\n", "", "", "ppm", "seed ppm", "ppm", "flits", "ppm", "ppm",
       "latency", "latency", "latency");
  for (const Row& row : rows) {
    emit("%-20s %5d %9.0f %9.0f %9.0f %8.0f %9.0f %10.0f %7.1f %7lld %6lld\n",
         row_name(row.design, row.steer_fix, row.spec_low_priority),
         row.depth, row.accepted_ppm, row.accepted_min_ppm, row.offered_ppm, row.backlog, row.fast_upstream_ppm,
         row.saturation_ppm, row.loaded_latency, static_cast<long long>(row.head_latency),
         static_cast<long long>(row.body_latency));
  }
  emit("\naccepted: flits on rx per million port-cycles over the measured frames; worst seed: lowest seed's figure\n");
  emit("backlog: flits left in the upstream queues at the end; upstream1: accepted when the upstream may send\n");
  emit("one cycle after a credit pulse instead of four; saturation: traffic queued on every input, link used every\n");
  emit("cycle; loaded latency: mean head latency from rx to tx in the link-rate run; head and body latency: one\n");
  emit("packet in an idle router, its body sent after the head has left.\n");
  emit("c spec, equal rank: speculative and other requests share one rank, a cancelled grant moves the pointer.\n");

  // find where the cycles go
  std::vector<Cause> causes = {
      Cause{"a plain", PLAIN, 4, false},
      Cause{"c speculative", SPECULATIVE, 6, false},
      Cause{"c speculative", SPECULATIVE, 16, false},
      Cause{"a plain, free VC", PLAIN, 4, true},
      Cause{"a plain, free VC", PLAIN, 6, true},
      Cause{"RGA 1 iteration", MATCHING, 6, false, 1},
      Cause{"RGA 4 iterations", MATCHING, 6, false, 4},
      Cause{"RGA 4, free VC", MATCHING, 6, true, 4},
  };
  std::printf("measuring the cause\n");
  std::fflush(stdout);
  next_row = 0;
  auto cause_worker = [&]() {
    for (size_t i = next_row++; i < causes.size(); i = next_row++) {
      measure_cause(causes[i], frames / 2 > 10 ? frames / 2 : 10);
    }
  };
  pool.clear();
  for (int t = 0; t < threads; t++) {
    pool.emplace_back(cause_worker);
  }
  for (std::thread& t : pool) {
    t.join();
  }
  emit("\nInput VC cycles by state, output VC busy share and hold time, link-rate workload, seed 1, %d frames\n",
       frames / 2 > 10 ? frames / 2 : 10);
  emit("(free VC: a fabric packet may take any free output VC at or above its hop count, a host packet any;\n");
  emit(" this breaks the hop rule and the per-flow VC and is shown as a bound only)\n\n");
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
    emit("%-28s", state_name[s]);
    for (const Cause& cause : causes) {
      emit(" %15.1f%%", 100.0 * cause.state_share[s]);
    }
    emit("\n");
  }
  emit("%-28s", "fabric output VC 0 busy");
  for (const Cause& cause : causes) {
    emit(" %15.1f%%", 100.0 * cause.fabric_vc0_busy);
  }
  emit("\n%-28s", "fabric output VC 1-3 busy");
  for (const Cause& cause : causes) {
    emit(" %15.1f%%", 100.0 * cause.fabric_vc123_busy);
  }
  emit("\n%-28s", "host output VC busy");
  for (const Cause& cause : causes) {
    emit(" %15.1f%%", 100.0 * cause.host_busy);
  }
  emit("\n%-28s", "output VC hold, cycles");
  for (const Cause& cause : causes) {
    emit(" %16.1f", cause.hold_cycles);
  }
  emit("\n%-28s", "flits per packet");
  for (const Cause& cause : causes) {
    emit(" %16.2f", cause.flits_per_packet);
  }
  emit("\n");

  // offer less than the link rate
  struct Load {
    Design design;
    int depth;
    int slots;
    bool single_input;
    double accepted_ppm = 0;
    double backlog = 0;
  };
  std::vector<Load> loads;
  for (int slots : {500, 600, 700, 781}) {
    loads.push_back(Load{PLAIN, 4, slots, false});
    loads.push_back(Load{SPECULATIVE, 6, slots, false});
  }
  loads.push_back(Load{PLAIN, 4, LINK_SLOTS, true});
  loads.push_back(Load{SPECULATIVE, 6, LINK_SLOTS, true});
  std::printf("measuring lower offered loads\n");
  std::fflush(stdout);
  next_row = 0;
  auto load_worker = [&]() {
    for (size_t i = next_row++; i < loads.size(); i = next_row++) {
      Settings set;
      set.design = loads[i].design;
      set.depth = loads[i].depth;
      set.slots = loads[i].slots;
      set.single_input = loads[i].single_input;
      set.frames = frames / 2 > 10 ? frames / 2 : 10;
      Router router(set);
      Result result = router.run_workload();
      loads[i].accepted_ppm = result.ppm(result.accepted);
      loads[i].backlog = static_cast<double>(result.backlog_end);
    }
  };
  pool.clear();
  for (int t = 0; t < threads; t++) {
    pool.emplace_back(load_worker);
  }
  for (std::thread& t : pool) {
    t.join();
  }
  emit("\nOffered load below the link rate (link slots per frame = offered flits), seed 1, %d frames\n\n",
       frames / 2 > 10 ? frames / 2 : 10);
  emit("%-20s %5s %7s %9s %9s %9s\n", "design", "DEPTH", "inputs", "offered", "accepted", "backlog");
  emit("%-20s %5s %7s %9s %9s %9s\n", "", "", "", "ppm", "ppm", "flits");
  for (const Load& load : loads) {
    emit("%-20s %5d %7d %9d %9.0f %9.0f\n", design_name(load.design, true), load.depth,
         load.single_input ? 1 : PORTS, load.slots * 1000, load.accepted_ppm, load.backlog);
  }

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

  // show the pattern once
  std::printf("\nsteered pick without the fix, output X:\n");
  for (int offset = 0; offset < 8; offset++) {
    StarveResult result = run_starvation(STEERED, false, 6, offset, false);
    if (result.a_to_x == 0) {
      run_starvation(STEERED, false, 6, offset, true);
      break;
    }
  }

  if (results_file) {
    std::fclose(results_file);
  }
  if (!starved_without_fix) {
    std::printf("FAIL: the steered pick without the fix did not starve input A\n");
    return 1;
  }
  if (!served_with_fix) {
    std::printf("FAIL: input A is starved at X in a design that should serve it\n");
    return 1;
  }
  std::printf("PASS: input A starves only in the steered pick without the fix\n");
  return 0;
}
