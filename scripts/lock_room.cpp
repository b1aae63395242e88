// Lock table room Monte Carlo

#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

namespace {

const int FLOW_BITS = 20;
const uint32_t FLOWS = 1u << FLOW_BITS;
const uint32_t RESERVED_FIRST = 0xFFFFE;
const int SETS = 512;
const int WAYS = 4;
const int STASH_LIMIT = 64;

// location codes of a flow
const int32_t INACTIVE = -1;
const int32_t TABLE_B = SETS * WAYS;
const int32_t STASH = 2 * SETS * WAYS;
const int32_t WAITING = 1 << 24;

[[noreturn]] void fail(const char *format, const char *detail = "") {
  std::fprintf(stderr, "lock_room: FAIL: ");
  std::fprintf(stderr, format, detail);
  std::fprintf(stderr, "\n");
  std::exit(2);
}

uint32_t reverse9(uint32_t value) {
  uint32_t result = 0;
  for (int bit = 0; bit < 9; bit++)
    if (value >> bit & 1) result |= 1u << (8 - bit);
  return result;
}

uint32_t rotate_right2(uint32_t value) {
  return ((value >> 2) | (value << 7)) & 0x1FF;
}

// flow bits of each hB bit, bit 0 first
const uint32_t HASH_B_TERMS[9] = {
    1u << 8 | 1u << 17 | 1u << 18,
    1u << 7 | 1u << 16 | 1u << 19,
    1u << 6 | 1u << 14 | 1u << 17,
    1u << 5 | 1u << 11 | 1u << 14 | 1u << 17,
    1u << 4 | 1u << 13 | 1u << 14,
    1u << 3 | 1u << 9 | 1u << 12 | 1u << 13,
    1u << 2 | 1u << 11 | 1u << 15,
    1u << 1 | 1u << 10 | 1u << 16,
    1u << 0 | 1u << 9 | 1u << 13,
};

uint32_t hash_a(uint32_t flow) {
  return (flow & 0x1FF) ^ (flow >> 9 & 0x1FF) ^ (flow >> 18 & 3);
}

enum HashB { HASH_B_DESIGN, HASH_B_PREVIOUS, HASH_B_REVERSED_LOW, HASH_B_UNROTATED };
HashB hash_b_kind = HASH_B_DESIGN;

uint32_t hash_b(uint32_t flow) {
  uint32_t low = flow & 0x1FF, high = flow >> 9 & 0x1FF, top = flow >> 18 & 3;
  switch (hash_b_kind) {
  case HASH_B_REVERSED_LOW:
    return reverse9(low);
  case HASH_B_UNROTATED:
    return reverse9(low) ^ reverse9(high) ^ top;
  case HASH_B_PREVIOUS:
    return reverse9(low) ^ rotate_right2(high) ^ (high >> 5) ^ top;
  default:
    break;
  }
  uint32_t set = 0;
  for (int bit = 0; bit < 9; bit++)
    set |= (uint32_t)__builtin_parity(flow & HASH_B_TERMS[bit]) << bit;
  return set;
}

// Rank over GF(2) of the 18 set bits of (hA, hB) as functions of the 20 flow bits
int hash_rank() {
  std::vector<uint32_t> rows(18, 0);
  for (int bit = 0; bit < FLOW_BITS; bit++) {
    uint32_t sets = hash_a(1u << bit) | hash_b(1u << bit) << 9;
    for (int row = 0; row < 18; row++)
      if (sets >> row & 1) rows[row] |= 1u << bit;
  }
  int rank = 0;
  for (int bit = 0; bit < FLOW_BITS && rank < 18; bit++) {
    int pivot = -1;
    for (int row = rank; row < 18; row++)
      if (rows[row] >> bit & 1) { pivot = row; break; }
    if (pivot < 0) continue;
    std::swap(rows[rank], rows[pivot]);
    for (int row = 0; row < 18; row++)
      if (row != rank && (rows[row] >> bit & 1)) rows[row] ^= rows[rank];
    rank++;
  }
  return rank;
}

// Worst set count of the first 2,048 flows of a stride in each table
void stride_spread(uint32_t stride, int &worst_a, int &worst_b) {
  std::vector<int> count_a(SETS, 0), count_b(SETS, 0);
  for (uint32_t index = 0; index < 2048; index++) {
    uint32_t flow = index * stride % FLOWS;
    count_a[hash_a(flow)]++;
    count_b[hash_b(flow)]++;
  }
  worst_a = *std::max_element(count_a.begin(), count_a.end());
  worst_b = *std::max_element(count_b.begin(), count_b.end());
}

struct Random {
  uint64_t state[4];
  explicit Random(uint64_t seed) {
    for (auto &word : state) {
      seed += 0x9E3779B97F4A7C15ull;
      uint64_t mix = seed;
      mix = (mix ^ (mix >> 30)) * 0xBF58476D1CE4E5B9ull;
      mix = (mix ^ (mix >> 27)) * 0x94D049BB133111EBull;
      word = mix ^ (mix >> 31);
    }
  }
  uint64_t next() {
    uint64_t result = ((state[1] * 5) << 7 | (state[1] * 5) >> 57) * 9;
    uint64_t shifted = state[1] << 17;
    state[2] ^= state[0];
    state[3] ^= state[1];
    state[1] ^= state[2];
    state[0] ^= state[3];
    state[2] ^= shifted;
    state[3] = state[3] << 45 | state[3] >> 19;
    return result;
  }
  uint32_t below(uint32_t limit) {
    return (uint32_t)(((unsigned __int128)next() * limit) >> 64);
  }
};

struct Options {
  bool present = false;
  int stash = 16;
  int active = 2048;
  long long seals = 10000000;
  long long warmup = -1;
  uint64_t seed = 1;
  bool sequential = false;
  uint32_t stride = 1;
  bool release_oldest = false;
  bool release_any = false;
  bool check_only = false;
};

long long parse_number(const char *text, const char *name, long long low, long long high) {
  char *end = nullptr;
  errno = 0;
  long long value = std::strtoll(text, &end, 10);
  if (errno || end == text || *end || value < low || value > high) fail("bad value for %s", name);
  return value;
}

Options parse(int argc, char **argv) {
  Options options;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    size_t equals = argument.find('=');
    std::string name = argument.substr(0, equals);
    const char *value = equals == std::string::npos ? "" : argv[index] + equals + 1;
    if (name == "--organization") {
      if (!std::strcmp(value, "present")) options.present = true;
      else if (!std::strcmp(value, "new")) options.present = false;
      else fail("bad organization %s", value);
    } else if (name == "--stash") {
      options.stash = (int)parse_number(value, "--stash", 0, STASH_LIMIT);
    } else if (name == "--active") {
      options.active = (int)parse_number(value, "--active", 1, 65536);
    } else if (name == "--seals") {
      options.seals = parse_number(value, "--seals", 1, 100000000000ll);
    } else if (name == "--warmup") {
      options.warmup = parse_number(value, "--warmup", 0, 100000000000ll);
    } else if (name == "--seed") {
      options.seed = (uint64_t)parse_number(value, "--seed", 0, 1ll << 62);
    } else if (name == "--flows") {
      if (!std::strcmp(value, "uniform")) options.sequential = false;
      else if (!std::strcmp(value, "sequential")) options.sequential = true;
      else fail("bad flows %s", value);
    } else if (name == "--stride") {
      options.stride = (uint32_t)parse_number(value, "--stride", 1, FLOWS - 1);
    } else if (name == "--release") {
      if (!std::strcmp(value, "random")) options.release_oldest = false;
      else if (!std::strcmp(value, "oldest")) options.release_oldest = true;
      else fail("bad release %s", value);
    } else if (name == "--waiting-leave") {
      options.release_any = true;
    } else if (name == "--hash-b") {
      if (!std::strcmp(value, "design")) hash_b_kind = HASH_B_DESIGN;
      else if (!std::strcmp(value, "previous")) hash_b_kind = HASH_B_PREVIOUS;
      else if (!std::strcmp(value, "reversed-low")) hash_b_kind = HASH_B_REVERSED_LOW;
      else if (!std::strcmp(value, "unrotated")) hash_b_kind = HASH_B_UNROTATED;
      else fail("bad hash %s", value);
    } else if (name == "--check") {
      options.check_only = true;
    } else {
      fail("unknown argument %s", argv[index]);
    }
  }
  if (options.present) options.stash = 0;
  if (options.warmup < 0) options.warmup = 100ll * options.active;
  if (options.release_oldest && options.release_any) fail("--waiting-leave needs random release%s");
  if (options.stride != 1 && !options.sequential) fail("--stride needs sequential flows%s");
  uint32_t universe = FLOWS >> __builtin_ctz(options.stride);
  if (options.sequential && universe < (uint32_t)options.active + 3)
    fail("the stride leaves fewer flows than active flows%s");
  return options;
}

struct Table {
  Options options;
  Random random;
  std::vector<int32_t> location;
  std::vector<int32_t> position;
  std::vector<uint32_t> active_flows;
  std::deque<uint32_t> seal_order;
  std::vector<uint8_t> count_a, count_b, ways_a, ways_b;
  uint64_t stash_mask = 0;
  int stash_count = 0;
  std::vector<std::deque<uint32_t>> wait_lists;
  long long waiting = 0;
  uint32_t next_sequential = 0;

  // statistics
  long long seals = 0, waits_full = 0, waits_closed = 0, both_full = 0;
  long long retries = 0;
  int stash_largest = 0;
  long long waiting_largest = 0;
  size_t list_largest = 0;
  std::vector<long long> stash_seen, stash_seen_both_full;
  std::vector<long long> sets_a, sets_b, level_a, level_b;

  explicit Table(const Options &chosen)
      : options(chosen), random(chosen.seed), location(FLOWS, INACTIVE), position(FLOWS, -1),
        count_a(SETS, 0), count_b(SETS, 0), ways_a(SETS, 0), ways_b(SETS, 0), wait_lists(SETS),
        stash_seen(STASH_LIMIT + 1, 0), stash_seen_both_full(STASH_LIMIT + 1, 0),
        sets_a(WAYS + 1, 0), sets_b(WAYS + 1, 0), level_a(WAYS + 1, 0), level_b(WAYS + 1, 0) {
    level_a[0] = level_b[0] = SETS;
  }

  bool place(uint32_t flow, uint32_t set_a, uint32_t set_b) {
    int free_a = WAYS - count_a[set_a];
    int free_b = options.present ? 0 : WAYS - count_b[set_b];
    if (free_a > 0 && free_a >= free_b) {
      int way = __builtin_ctz(~ways_a[set_a] & 0xF);
      ways_a[set_a] |= 1 << way;
      level_a[count_a[set_a]]--;
      level_a[++count_a[set_a]]++;
      location[flow] = set_a * WAYS + way;
      return true;
    }
    if (free_b > 0) {
      int way = __builtin_ctz(~ways_b[set_b] & 0xF);
      ways_b[set_b] |= 1 << way;
      level_b[count_b[set_b]]--;
      level_b[++count_b[set_b]]++;
      location[flow] = TABLE_B + set_b * WAYS + way;
      return true;
    }
    if (stash_count < options.stash) {
      int entry = __builtin_ctzll(~stash_mask);
      stash_mask |= 1ull << entry;
      stash_count++;
      stash_largest = std::max(stash_largest, stash_count);
      location[flow] = STASH + entry;
      return true;
    }
    return false;
  }

  // Take waiting vectors of an A set while their retry finds room
  void drain(uint32_t set_a) {
    auto &list = wait_lists[set_a];
    while (!list.empty()) {
      uint32_t head = list.front();
      if (!place(head, set_a, hash_b(head))) break;
      list.pop_front();
      waiting--;
      retries++;
    }
  }

  void activate(uint32_t flow) {
    position[flow] = (int32_t)active_flows.size();
    active_flows.push_back(flow);
    if (options.release_oldest) seal_order.push_back(flow);
  }

  void deactivate(uint32_t flow) {
    uint32_t last = active_flows.back();
    active_flows[position[flow]] = last;
    position[last] = position[flow];
    active_flows.pop_back();
    position[flow] = -1;
    location[flow] = INACTIVE;
  }

  void release(uint32_t flow) {
    int32_t where = location[flow];
    if (where >= WAITING) {
      auto &list = wait_lists[where - WAITING];
      list.erase(std::find(list.begin(), list.end(), flow));
      waiting--;
      deactivate(flow);
      return;
    }
    deactivate(flow);
    if (where >= STASH) {
      stash_mask &= ~(1ull << (where - STASH));
      stash_count--;
    } else if (where >= TABLE_B) {
      int set = (where - TABLE_B) / WAYS;
      ways_b[set] &= ~(1 << (where - TABLE_B) % WAYS);
      level_b[count_b[set]]--;
      level_b[--count_b[set]]++;
    } else {
      int set = where / WAYS;
      ways_a[set] &= ~(1 << where % WAYS);
      level_a[count_a[set]]--;
      level_a[--count_a[set]]++;
      drain(set);
    }
  }

  uint32_t pick_release() {
    if (options.release_oldest) {
      for (size_t index = 0; index < seal_order.size(); index++) {
        uint32_t flow = seal_order[index];
        if (location[flow] < WAITING) {
          seal_order.erase(seal_order.begin() + index);
          return flow;
        }
      }
      fail("no flow holds a lock%s");
    }
    if ((long long)active_flows.size() == waiting) fail("no flow holds a lock%s");
    for (;;) {
      uint32_t flow = active_flows[random.below((uint32_t)active_flows.size())];
      if (options.release_any || location[flow] < WAITING) return flow;
    }
  }

  uint32_t pick_seal() {
    for (;;) {
      uint32_t flow;
      if (options.sequential) flow = next_sequential++ * options.stride % FLOWS;
      else flow = (uint32_t)(random.next() >> 44);
      if (flow < RESERVED_FIRST && location[flow] == INACTIVE) return flow;
    }
  }

  void seal(bool counted) {
    uint32_t flow = pick_seal();
    uint32_t set_a = hash_a(flow), set_b = hash_b(flow);
    activate(flow);
    if (counted) {
      seals++;
      stash_seen[stash_count]++;
      bool full = count_a[set_a] == WAYS && (options.present || count_b[set_b] == WAYS);
      if (full) {
        both_full++;
        stash_seen_both_full[stash_count]++;
      }
      for (int level = 0; level <= WAYS; level++) {
        sets_a[level] += level_a[level];
        sets_b[level] += level_b[level];
      }
    }
    auto &list = wait_lists[set_a];
    bool closed = !list.empty();
    if (!closed && place(flow, set_a, set_b)) return;
    list.push_back(flow);
    location[flow] = WAITING + (int32_t)set_a;
    waiting++;
    if (counted) (closed ? waits_closed : waits_full)++;
    waiting_largest = std::max(waiting_largest, waiting);
    list_largest = std::max(list_largest, list.size());
  }
};

// Chance that a seal finds four or more others in its set, active flows independent
double binomial_wait(int others) {
  double p = 1.0 / SETS, below = 0.0, term = std::pow(1.0 - p, others);
  for (int k = 0; k < WAYS; k++) {
    below += term;
    term *= (double)(others - k) / (k + 1) * p / (1.0 - p);
  }
  return 1.0 - below;
}

// Same chance when only holders release: product form of 512 four-server sets
double product_form_wait(int others) {
  int total = others;
  auto log_weight = [](int k) {
    return k <= WAYS ? -std::lgamma(k + 1.0) : -std::lgamma(WAYS + 1.0) - (k - WAYS) * std::log((double)WAYS);
  };

  // tilt the weights so that the mean load per set is total / 512
  double low = -30.0, high = std::log((double)WAYS) - 1e-9;
  for (int step = 0; step < 200; step++) {
    double tilt = 0.5 * (low + high), largest = -1e300;
    for (int k = 0; k <= total; k++) largest = std::max(largest, log_weight(k) + k * tilt);
    double sum = 0, moment = 0;
    for (int k = 0; k <= total; k++) {
      double value = std::exp(log_weight(k) + k * tilt - largest);
      sum += value;
      moment += k * value;
    }
    (moment / sum < (double)total / SETS ? low : high) = tilt;
  }
  double tilt = 0.5 * (low + high);
  std::vector<double> single(total + 1);
  double logscale_single = 0;
  for (int k = 0; k <= total; k++) single[k] = std::exp(log_weight(k) + k * tilt);

  // convolution powers with a log scale per vector
  auto convolve = [total](const std::vector<double> &first, double first_scale,
                          const std::vector<double> &second, double second_scale, double &scale) {
    std::vector<double> result(total + 1, 0.0);
    for (int i = 0; i <= total; i++) {
      if (first[i] == 0) continue;
      for (int j = 0; i + j <= total; j++) result[i + j] += first[i] * second[j];
    }
    double sum = 0;
    for (double value : result) sum += value;
    for (double &value : result) value /= sum;
    scale = first_scale + second_scale + std::log(sum);
    return result;
  };
  auto power = [&](int count, double &scale) {
    std::vector<double> result(total + 1, 0.0), base = single;
    result[0] = 1.0;
    double result_scale = 0, base_scale = logscale_single;
    for (int remaining = count; remaining; remaining >>= 1) {
      if (remaining & 1) result = convolve(result, result_scale, base, base_scale, result_scale);
      if (remaining > 1) base = convolve(base, base_scale, base, base_scale, base_scale);
    }
    scale = result_scale;
    return result;
  };
  double scale_rest, scale_all;
  std::vector<double> rest = power(SETS - 1, scale_rest);
  std::vector<double> all = power(SETS, scale_all);
  double waits = 0;
  for (int k = WAYS; k <= total; k++) waits += single[k] * rest[total - k];
  return waits * std::exp(scale_rest + logscale_single - scale_all) / all[total];
}

// Mean-field occupancy of the two tables under the new-lock rule
void fluid_estimate(int active, std::vector<double> &a, std::vector<double> &b, double &stash_mean) {
  a.assign(WAYS + 2, 0.0);
  b.assign(WAYS + 2, 0.0);
  a[0] = b[0] = 1.0;
  stash_mean = 0;
  double rate = (double)active / SETS, step = 0.002;
  for (int iteration = 0; iteration < 40000; iteration++) {
    std::vector<double> da(WAYS + 2, 0.0), db(WAYS + 2, 0.0);
    for (int level = 1; level <= WAYS; level++) {
      da[level] = rate * (a[level - 1] - a[level]) * b[level - 1] - level * (a[level] - a[level + 1]);
      db[level] = rate * (b[level - 1] - b[level]) * a[level] - level * (b[level] - b[level + 1]);
    }
    double dstash = active * a[WAYS] * b[WAYS] - stash_mean;
    for (int level = 1; level <= WAYS; level++) {
      a[level] += step * da[level];
      b[level] += step * db[level];
    }
    stash_mean += step * dstash;
  }
}

double poisson_tail(double mean, int from) {
  double term = std::exp(-mean), below = 0;
  for (int k = 0; k < from; k++) {
    below += term;
    term *= mean / (k + 1);
  }
  return std::max(0.0, 1.0 - below);
}

}  // namespace

int main(int argc, char **argv) {
  Options options = parse(argc, argv);

  // check the hashes
  int rank = hash_rank();
  std::printf("lock_room: rank of (hA, hB) over GF(2): %d of 18\n", rank);
  if (!options.present && rank != 18) fail("hB with hA lacks full rank%s");
  // powers of two up to 2,048 must give at most four flows per set, strides 3 and 513 are shown
  bool spread_fault = false;
  for (uint32_t stride : {1u, 2u, 3u, 4u, 8u, 16u, 32u, 64u, 128u, 256u, 512u, 513u, 1024u, 2048u}) {
    int worst_a, worst_b;
    stride_spread(stride, worst_a, worst_b);
    bool required = (stride & (stride - 1)) == 0;
    std::printf("lock_room: first 2,048 multiples of %u: at most %d per A set, %d per B set%s\n", stride,
                worst_a, worst_b, required ? " (at most 4)" : "");
    if (required && (worst_a > 4 || (!options.present && worst_b > 4))) spread_fault = true;
  }
  if (spread_fault) fail("a power-of-two stride up to 2,048 puts more than 4 flows in a set%s");
  if (options.check_only) return 0;

  std::printf("lock_room: organization %s, stash %d, active %d, flows %s, stride %u, release %s%s, seed %llu\n",
              options.present ? "present" : "new", options.stash, options.active,
              options.sequential ? "sequential" : "uniform", options.stride,
              options.release_oldest ? "oldest" : "random",
              options.release_any ? " (waiting flows leave too)" : "", (unsigned long long)options.seed);

  // fill, warm up, measure
  Table table(options);
  for (int index = 0; index < options.active; index++) table.seal(false);
  for (long long step = 0; step < options.warmup; step++) {
    table.release(table.pick_release());
    table.seal(false);
  }
  long long report_every = std::max(1ll, options.seals / 4);
  for (long long step = 1; step <= options.seals; step++) {
    table.release(table.pick_release());
    table.seal(true);
    if (step % report_every == 0)
      std::fprintf(stderr, "lock_room: %lld of %lld seals, %lld waits, stash at most %d\n", step,
                   options.seals, table.waits_full + table.waits_closed, table.stash_largest);
  }

  // report
  long long waits = table.waits_full + table.waits_closed;
  double seals = (double)table.seals;
  std::printf("lock_room: seals %lld, waits %lld (set full %lld, set closed %lld), waits per seal %.3e\n",
              table.seals, waits, table.waits_full, table.waits_closed, waits / seals);
  std::printf("lock_room: seals finding both sets full %lld (%.3e), retries %lld, waiting at most %lld, "
              "longest wait list %zu\n",
              table.both_full, table.both_full / seals, table.retries, table.waiting_largest,
              table.list_largest);
  std::printf("lock_room: set load A (0 to 4 ways used):");
  for (int level = 0; level <= WAYS; level++) std::printf(" %.5f", table.sets_a[level] / seals / SETS);
  std::printf("\n");
  if (!options.present) {
    std::printf("lock_room: set load B (0 to 4 ways used):");
    for (int level = 0; level <= WAYS; level++) std::printf(" %.5f", table.sets_b[level] / seals / SETS);
    std::printf("\n");
    std::printf("lock_room: stash largest occupancy %d of %d\n", table.stash_largest, options.stash);
    std::printf("lock_room: stash occupancy seen by seals (entries: seals, seals at or above, of them with both sets full)\n");
    long long above = 0;
    for (int level = options.stash; level >= 0; level--) {
      above += table.stash_seen[level];
      if (table.stash_seen[level])
        std::printf("lock_room:   %2d: %lld, %lld, %lld\n", level, table.stash_seen[level], above,
                    table.stash_seen_both_full[level]);
    }
  }

  // analytic figures
  if (options.present) {
    std::printf("lock_room: binomial, %d others independent: %.4f; %d, as the specification: %.4f\n",
                options.active - 1, binomial_wait(options.active - 1), options.active,
                binomial_wait(options.active));
    std::printf("lock_room: product form, holders release, %d others: %.4f\n", options.active - 1,
                product_form_wait(options.active - 1));
  } else {
    std::vector<double> a, b;
    double stash_mean;
    fluid_estimate(options.active, a, b, stash_mean);
    double full = a[WAYS] * b[WAYS];
    std::printf("lock_room: mean field: A sets full %.3e, B sets full %.3e, both full %.3e, stash mean %.3f\n",
                a[WAYS], b[WAYS], full, stash_mean);
    std::printf("lock_room: mean field with Poisson stash: waits per seal %.3e\n",
                full * poisson_tail(stash_mean, options.stash));
  }
  std::printf("summary: organization=%s stash=%d active=%d flows=%s stride=%u release=%s%s seals=%lld "
              "waits=%lld per_seal=%.3e both_full=%lld stash_max=%d longest_list=%zu\n",
              options.present ? "present" : "new", options.stash, options.active,
              options.sequential ? "sequential" : "uniform", options.stride,
              options.release_oldest ? "oldest" : "random", options.release_any ? "+waiting" : "",
              table.seals, waits, waits / seals, table.both_full, table.stash_largest, table.list_largest);
  return 0;
}
