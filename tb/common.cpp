// Scenario utilities

#include "common.h"

#include <algorithm>

namespace tb {

void randomize_links(Bench& bench, double ppm_range, double drift_ppm) {
  std::uniform_real_distribution<double> ppm(-ppm_range, ppm_range);
  std::uniform_real_distribution<double> skew(-400, 400);
  std::uniform_real_distribution<double> insertion(0, 1500);
  std::uniform_real_distribution<double> period(20, 60);
  for (unsigned link = 0; link < 8; ++link) {
    IngressPartner::Config config;
    config.ppm = ppm(bench.random());
    config.drift_ppm = drift_ppm;
    config.drift_period = Time(period(bench.random()) * double(kUs));
    config.skew_ps[0] = skew(bench.random());
    config.skew_ps[1] = skew(bench.random());
    config.insertion_ps = insertion(bench.random());
    config.start_on_falling = bench.random()() & 1;
    bench.ingress(link).configure(config);
    if (bench.options().verbose)
      printf("    partner %u: %+.1f ppm, skew %+.0f and %+.0f ps, clock insertion %.0f ps, first bit on %s edge\n", link,
             config.ppm, config.skew_ps[0], config.skew_ps[1], config.insertion_ps,
             config.start_on_falling ? "a falling" : "a rising");
  }
}

void power_up(Bench& bench, Time reset_release) {
  for (unsigned link = 0; link < 8; ++link)
    bench.ingress(link).start(Time(bench.random()() % 4000) * kPs + 100 * kNs);
  bench.set_reset(true);
  bench.at(reset_release, [&bench]() { bench.set_reset(false); });
}

bool status_ingress_up(Bench& bench) { return (bench.top().status >> 1) & 1; }
bool status_egress_up(Bench& bench) { return (bench.top().status >> 2) & 1; }
bool status_banks_ready(Bench& bench) { return (bench.top().status >> 3) & 1; }
bool status_locked(Bench& bench) { return (bench.top().status >> 4) & 1; }

bool wait_ready(Bench& bench, Time limit) {
  auto all_up = [&bench]() {
    return status_locked(bench) && status_ingress_up(bench) && status_egress_up(bench) && status_banks_ready(bench);
  };

  // wait for the reset to clear the status pins first, because their power-up state is random in simulation
  if (!bench.run_while_not([&]() { return !all_up(); }, limit)) {
    bench.report().fail(bench.now(), Check::bring_up, "the status pins never left their power-up state");
    return false;
  }
  bool ready = bench.run_while_not(all_up, limit);
  if (!ready)
    bench.report().fail(bench.now(), Check::bring_up,
                        format("design not ready: locked %d, ingress up %d, egress up %d, banks ready %d",
                               status_locked(bench), status_ingress_up(bench), status_egress_up(bench),
                               status_banks_ready(bench)));
  else
    printf("    ready at %.2f us\n", double(bench.now()) / kUs);
  return ready;
}

bool host_write(Bench& bench, uint16_t address, uint32_t value, Time limit) {
  bool done = false;
  bench.qspi().write(address, value, [&done]() { done = true; });
  if (!bench.run_while_not([&done]() { return done; }, bench.now() + limit, 200 * kNs)) {
    bench.report().fail(bench.now(), Check::bring_up, format("host write of %04x did not complete", address));
    return false;
  }
  return true;
}

bool host_read(Bench& bench, uint16_t address, uint32_t& value, Time limit) {
  bool done = false;
  bench.qspi().read(address, [&done, &value](uint32_t read) {
    value = read;
    done = true;
  });
  if (!bench.run_while_not([&done]() { return done; }, bench.now() + limit, 200 * kNs)) {
    bench.report().fail(bench.now(), Check::bring_up, format("host read of %04x did not complete", address));
    return false;
  }
  return true;
}

void drain(Bench& bench, Time quiet, Time limit) {
  size_t seen = bench.scoreboard().vectors().size();
  Time last_change = bench.now();
  while (bench.now() < limit) {
    bench.run_until(bench.now() + 500 * kNs);
    size_t now_seen = bench.scoreboard().vectors().size();
    if (now_seen != seen) {
      seen = now_seen;
      last_change = bench.now();
    }
    bool queues_empty = true;
    for (unsigned link = 0; link < 8; ++link)
      queues_empty = queues_empty && bench.ingress(link).queued() == 0;
    if (queues_empty && bench.now() - last_change >= quiet)
      return;
  }
}

void check_clean_links(Bench& bench) {
  bench.scoreboard().check_contexts();
  for (unsigned bank = 0; bank < 2; ++bank) {
    SramModel& sram = bench.sram(bank);
    if (sram.undriven_writes())
      printf("    SRAM %c: %llu writes with data not driven\n", 'A' + bank, (unsigned long long)sram.undriven_writes());
    if (sram.corrupted_words())
      bench.report().fail(bench.now(), Check::bus,
                          format("SRAM %c: %zu words left as written with undriven data, first %s",
                                 'A' + bank, sram.corrupted_words(), sram.first_corrupted().c_str()));
    if (sram.contentions())
      bench.report().fail(bench.now(), Check::bus,
                          format("SRAM %c: %llu edges with both sides driving", 'A' + bank,
                                 (unsigned long long)sram.contentions()));
  }
  if (bench.qspi().undriven_reads())
    bench.report().fail(bench.now(), Check::bus,
                        format("QSPI: %llu read nibbles not driven",
                               (unsigned long long)bench.qspi().undriven_reads()));
}

void check_all_delivered(Bench& bench, Time sent_before) {
  std::vector<SentEvent> missing = bench.scoreboard().undelivered(sent_before);
  if (!missing.empty()) {
    const SentEvent& first = missing.front();
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%zu events not delivered, first handle %08x flow %05x dest %u link %u",
                               missing.size(), first.event.handle, first.event.flow, first.event.dest,
                               first.link));
  }
}


uint32_t flow_for_slice(Bench& bench, unsigned bank, unsigned dest, unsigned slice) {
  for (;;) {
    uint32_t flow = flow_in_bank(bench, bank);
    if (eva::slice_of(flow, dest) == slice)
      return flow;
  }
}

unsigned lock_set_of(uint32_t flow) { return (flow ^ flow >> 9 ^ flow >> 18) & 0x1FF; }

unsigned lock_b_set_of(uint32_t flow) {
  const unsigned taps[9][4] = {{8, 17, 18, 99}, {7, 16, 19, 99}, {6, 14, 17, 99}, {5, 11, 14, 17}, {4, 13, 14, 99},
                               {3, 9, 12, 13},  {2, 11, 15, 99}, {1, 10, 16, 99}, {0, 9, 13, 99}};
  unsigned set = 0;
  for (unsigned bit = 0; bit < 9; ++bit)
    for (unsigned tap : taps[bit])
      if (tap < 20)
        set ^= ((flow >> tap) & 1) << bit;
  return set;
}

std::vector<uint32_t> flows_of_lock_sets(Bench& bench, unsigned a, unsigned b) {
  std::vector<uint32_t> flows;
  for (uint32_t tag = 0; tag < 2048; ++tag) {
    uint32_t flow = tag << 9 | ((a ^ tag ^ tag >> 9) & 0x1FF);
    if (lock_set_of(flow) != a || lock_b_set_of(flow) != b)
      continue;
    if (flow < 16 || eva::reserved_flow(flow) || bench.scoreboard().flow(flow))
      continue;
    flows.push_back(flow);
  }
  return flows;
}

LockOccupancy::Place LockOccupancy::place_of(uint32_t flow) const {
  unsigned free_a = kWays - used_a_[lock_set_of(flow)];
  unsigned free_b = kWays - used_b_[lock_b_set_of(flow)];
  if (free_a > 0 && free_a >= free_b)
    return Place::table_a;
  if (free_b > 0)
    return Place::table_b;
  return stash_ < kStash ? Place::stash : Place::wait;
}

LockOccupancy::Place LockOccupancy::take(uint32_t flow) {
  Place place = place_of(flow);
  if (place == Place::table_a)
    ++used_a_[lock_set_of(flow)];
  else if (place == Place::table_b)
    ++used_b_[lock_b_set_of(flow)];
  else if (place == Place::stash)
    ++stash_;
  return place;
}

std::vector<unsigned> random_lock_sets(Bench& bench, unsigned count, int avoid) {
  std::vector<unsigned> sets;
  while (sets.size() < count) {
    unsigned set = unsigned(bench.random()() % 512);
    if (int(set) != avoid && std::find(sets.begin(), sets.end(), set) == sets.end())
      sets.push_back(set);
  }
  return sets;
}

std::vector<uint32_t> lock_fill_flows(Bench& bench, const std::vector<unsigned>& a_sets,
                                      const std::vector<unsigned>& b_sets) {
  LockOccupancy occupancy;
  std::vector<uint32_t> pool;
  for (unsigned a : a_sets)
    for (unsigned b : b_sets)
      for (uint32_t flow : flows_of_lock_sets(bench, a, b))
        pool.push_back(flow);
  std::shuffle(pool.begin(), pool.end(), bench.random());
  auto filled = [&]() {
    for (unsigned a : a_sets)
      if (occupancy.used_a(a) < LockOccupancy::kWays)
        return false;
    for (unsigned b : b_sets)
      if (occupancy.used_b(b) < LockOccupancy::kWays)
        return false;
    return occupancy.stash_used() == LockOccupancy::kStash;
  };

  // take flows that find a place until every set and the stash are full
  std::vector<uint32_t> order;
  std::vector<bool> taken(pool.size(), false);
  bool progress = true;
  while (!filled() && progress) {
    progress = false;
    for (size_t index = 0; index < pool.size() && !filled(); ++index) {
      if (taken[index] || occupancy.place_of(pool[index]) == LockOccupancy::Place::wait)
        continue;
      occupancy.take(pool[index]);
      taken[index] = true;
      order.push_back(pool[index]);
      progress = true;
    }
  }
  if (!filled()) {
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the flows of the chosen sets cannot fill them and the stash");
    order.clear();
  }
  return order;
}

std::vector<FlowSpec> seal_lock_fill(Bench& bench, const std::vector<uint32_t>& flows, Time spacing) {
  Scoreboard& board = bench.scoreboard();
  std::vector<FlowSpec> specs;
  Time start = bench.now();
  for (size_t index = 0; index < flows.size(); ++index) {
    FlowSpec spec{flows[index], 4 + unsigned(index % 12), 64, 1.0};
    board.define_flow(spec.flow, make_context(eva::FlowClass::atomic, 1));
    unsigned link = unsigned(index % 8);
    bench.at(start + Time(index) * spacing, [&board, spec, link]() { board.send_event(link, spec.flow, spec.dest, 64); });
    specs.push_back(spec);
  }
  bench.run_until(start + Time(flows.size()) * spacing + 5 * kUs);
  return specs;
}

int stash_entries(Bench& bench) {
  Probe valid = bench.design("stash_valid");
  if (!valid.valid())
    return -1;
  return __builtin_popcountll(valid.read() & 0xFFFF);
}

std::vector<FlowSpec> atomic_flows_in_one_set(Bench& bench, unsigned count) {
  std::vector<FlowSpec> flows;
  while (flows.size() < count) {
    uint32_t flow = flow_in_bank(bench, 0);
    if (!flows.empty() && lock_set_of(flow) != lock_set_of(flows[0].flow))
      continue;
    bench.scoreboard().define_flow(flow, make_context(eva::FlowClass::atomic, 1));
    flows.push_back(FlowSpec{flow, 4 + unsigned(flows.size()) % 12, 64, 1.0});
  }
  return flows;
}

Time latency_of(const SeenVector& vector) { return Time(vector.frame.header_ps) * kPs - vector.last_member; }

uint32_t outstanding(Bench& bench, unsigned dest) {
  uint32_t value = 0;
  host_read(bench, uint16_t(0x00C0 + 4 * dest), value);
  return value & 0xFFF;
}

bool set_dest_cap(Bench& bench, unsigned dest, unsigned slots, unsigned handles) {
  return host_write(bench, uint16_t(0x0080 + 4 * dest), slots | handles << 16);
}

Occurrences::Occurrences(Bench& bench, std::vector<unsigned> counters) : bench_(bench), counters_(counters) {
  for (unsigned counter : counters_)
    start_.push_back(occurrences(bench_, counter));
}

uint64_t Occurrences::since(unsigned counter) const {
  for (size_t index = 0; index < counters_.size(); ++index)
    if (counters_[index] == counter)
      return occurrences(bench_, counter) - start_[index];
  return 0;
}

uint64_t slice_drops(Bench& bench, unsigned kind) { return occurrences(bench, 70 + kind, 8, 4); }

std::vector<SentEvent> lost_events(Bench& bench) {
  std::vector<SentEvent> lost;
  for (const SentEvent& event : bench.scoreboard().undelivered(bench.now()))
    if (!bench.scoreboard().dropped().count(event.event.handle))
      lost.push_back(event);
  return lost;
}

void check_none_lost(Bench& bench) {
  std::vector<SentEvent> lost = lost_events(bench);
  if (!lost.empty())
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%zu events neither delivered nor dropped by a slice, first handle %08x "
                               "flow %05x dest %u", lost.size(), lost.front().event.handle,
                               lost.front().event.flow, lost.front().event.dest));
}

bool Sequence::fire(Time time, int argument) {
  (void)argument;
  for (unsigned link = 0; link < 8 && next_ < events_.size(); ++link)
    if (bench_.ingress(link).queued_events() < 2) {
      bench_.scoreboard().send_event(link, events_[next_].flow, events_[next_].dest, events_[next_].bytes);
      ++next_;
    }
  if (!done())
    bench_.schedule(time + 128 * kNs, this);
  return false;
}

}  // namespace tb

namespace tb {

void start_ready(Bench& bench) {
  // bank B has a longer board trace than bank A
  SramModel::Config bank_b;
  bank_b.read_delay_ps = 9400;
  bank_b.hold_ps = 7700;
  bench.sram(1).configure(bank_b);
  randomize_links(bench, 100, 0);
  power_up(bench);
  wait_ready(bench, 1500 * kUs);
}

eva::FlowContext make_context(eva::FlowClass flow_class, unsigned count_limit, unsigned byte_limit_kib,
                              unsigned timeout_class) {
  eva::FlowContext context;
  context.flow_class = flow_class;
  context.count_limit = count_limit;
  context.byte_limit_kib = byte_limit_kib;
  context.timeout_class = timeout_class;
  context.sequence = 0;
  return context;
}

uint32_t flow_in_bank(Bench& bench, unsigned bank) {
  for (;;) {
    uint32_t flow = uint32_t(bench.random()() % 0xFFFF0) + 16;
    if (eva::bank_of(flow) == bank && !eva::reserved_flow(flow) && !bench.scoreboard().flow(flow))
      return flow;
  }
}

bool set_timeout_register(Bench& bench, unsigned timeout_class, uint16_t ticks) {
  if (!host_write(bench, uint16_t(0x0020 + 4 * timeout_class), ticks))
    return false;
  bench.scoreboard().set_timeout(timeout_class, ticks);
  return true;
}

bool set_credit_register(Bench& bench, unsigned dest, unsigned limit) {
  if (!host_write(bench, uint16_t(0x0040 + 4 * dest), limit))
    return false;
  bench.scoreboard().set_credit_limit(dest, limit);
  return true;
}

bool set_watchdog_register(Bench& bench, uint32_t ticks) {
  if (!host_write(bench, 0x0030, ticks))
    return false;
  bench.scoreboard().set_watchdog(Time(double(ticks) * 16 * double(bench.core_period())));
  return true;
}

bool read_counter(Bench& bench, unsigned index, uint32_t& value) {
  return host_read(bench, uint16_t(0x1000 + 4 * index), value);
}

uint64_t occurrences(Bench& bench, unsigned index) {
  if (!bench.scoreboard().has_stats())
    bench.report().fail(bench.now(), Check::cannot_run, "stat_increment is not visible, occurrences cannot be counted");
  return bench.scoreboard().stat(index);
}

uint64_t occurrences(Bench& bench, unsigned first, unsigned stride, unsigned count) {
  uint64_t sum = 0;
  for (unsigned index = 0; index < count; ++index)
    sum += occurrences(bench, first + stride * index);
  return sum;
}

bool pin_count(Bench& bench, unsigned index, uint64_t& count) {
  Scoreboard& board = bench.scoreboard();
  count = 0;

  // ingress events accepted
  if (index < 48 && index % 6 == 0) {
    count = board.events_sent_on(index / 6);
    return true;
  }

  // egress vectors sent completely
  if (index >= 48 && index < 60 && (index - 48) % 3 == 0) {
    for (const SeenVector& vector : board.vectors())
      if (vector.link == (index - 48) / 3 && !vector.frame.truncated)
        ++count;
    return true;
  }

  // count seals of one slice
  if (index >= 70 && index < 102 && (index - 70) % 8 == 5) {
    for (const SeenVector& vector : board.vectors())
      if (vector.frame.header.reason == eva::SealReason::count &&
          eva::slice_of(vector.frame.header.flow, vector.frame.header.dest) == (index - 70) / 8)
        ++count;
    return true;
  }

  // releases matched, when every release answers a vector once
  if (index == 104) {
    count = board.releases_sent();
    return true;
  }

  // vectors granted, when none is flushed
  if (index == 109) {
    count = board.vectors().size();
    return true;
  }
  return false;
}

CounterCheck::CounterCheck(Bench& bench, std::vector<unsigned> counters) : bench_(bench), counters_(counters) {
  for (unsigned counter : counters_) {
    uint32_t value = 0;
    read_counter(bench_, counter, value);
    host_.push_back(value);
    signalled_.push_back(bench_.options().netlist ? 0 : occurrences(bench_, counter));
    uint64_t count = 0;
    at_pins_.push_back(pin_count(bench_, counter, count));
    pins_.push_back(count);
  }
}

void CounterCheck::check() {
  // let the sweep bring every counter up to date first
  bench_.run_until(bench_.now() + 3 * kUs);
  unsigned checked = 0;
  for (size_t index = 0; index < counters_.size(); ++index) {
    unsigned counter = counters_[index];
    uint32_t value = 0;
    read_counter(bench_, counter, value);
    uint32_t read = value - host_[index];

    // against the pins
    if (at_pins_[index]) {
      uint64_t count = 0;
      pin_count(bench_, counter, count);
      uint64_t shown = count - pins_[index];
      if (read != uint32_t(shown))
        bench_.report().fail(bench_.now(), Check::counter,
                             format("COUNTER[%u] advanced by %u, the pins show %llu", counter, read,
                                    (unsigned long long)shown));
      ++checked;
    } else if (bench_.options().netlist) {
      bench_.report().fail(bench_.now(), Check::cannot_run,
                           format("COUNTER[%u] cannot be checked, no pin shows it and the netlist has "
                                  "no stat_increment", counter));
    }

    // against stat_increment
    if (!bench_.options().netlist) {
      uint64_t signalled = occurrences(bench_, counter) - signalled_[index];
      if (read != uint32_t(signalled))
        bench_.report().fail(bench_.now(), Check::counter,
                             format("COUNTER[%u] advanced by %u, stat_increment signalled %llu",
                                    counter, read, (unsigned long long)signalled));
    }
  }
  printf("    %zu host counters read, %u of them checked against the pins%s\n", counters_.size(), checked,
         bench_.options().netlist ? "" : " and all against stat_increment");
}

}  // namespace tb
