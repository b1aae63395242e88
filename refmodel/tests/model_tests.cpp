// Model tests

#include <algorithm>
#include <cmath>
#include <map>
#include <random>
#include <memory>
#include <sstream>
#include <vector>

#include "../eva_model.h"
#include "unit_test.h"

using namespace eva;

namespace {

constexpr uint64_t kMicrosecond = 1000000;

// Drives the model as the harness would, with the core clock at cycle * period
class Bench {
 public:
  explicit Bench(ModelConfig config = ModelConfig()) : config_(config), model(config) {
    for (unsigned dest = 0; dest < kDestinations; ++dest)
      model.set_credit_limit(0, dest, 8);
  }

  uint64_t ps(uint64_t at_cycle) const { return uint64_t(std::llround(double(at_cycle) * config_.core_period_ps)); }
  uint64_t now_ps() const { return ps(cycle); }

  void flow(uint32_t flow, FlowClass flow_class, unsigned count_limit, unsigned byte_limit_kib = 0,
            unsigned timeout_class = 0, uint16_t sequence = 0) {
    FlowContext context;
    context.flow_class = flow_class;
    context.count_limit = count_limit;
    context.byte_limit_kib = byte_limit_kib;
    context.timeout_class = timeout_class;
    context.sequence = sequence;
    model.set_context(flow, encode_context(context));
  }

  void run(uint64_t cycles) {
    for (uint64_t step = 0; step < cycles; ++step) {
      ++cycle;
      model.clock(cycle, ps(cycle));
    }
  }

  // send an event and commit it ten cycles later
  uint32_t event(uint32_t flow, unsigned dest, uint16_t bytes = 64, unsigned drop = 0) {
    uint32_t handle = next_handle++;
    model.event_sent(now_ps(), dest % 8, {flow, dest, bytes, handle});
    run(10);
    model.trace_event(cycle, slice_of(flow, dest), handle, drop);
    run(1);
    return handle;
  }

  // send an event that the model must drop without a commit
  uint32_t dropped_event(uint32_t flow, unsigned dest) {
    uint32_t handle = next_handle++;
    model.event_sent(now_ps(), 0, {flow, dest, 64, handle});
    run(1);
    return handle;
  }

  void timeout(uint32_t flow, unsigned dest) { model.trace_timeout(cycle, slice_of(flow, dest), flow, dest); }

  // send an event and pass it to its bank three cycles later, for a later commit
  uint32_t arrive(uint32_t flow, unsigned dest, uint16_t bytes = 64) {
    uint32_t handle = next_handle++;
    model.event_sent(now_ps(), dest % 8, {flow, dest, bytes, handle});
    run(3);
    model.event_arrived(cycle, bank_of(flow), handle);
    run(1);
    return handle;
  }

  // commit an arrived event with the sequence number that the design traced
  void commit(uint32_t flow, unsigned dest, uint32_t handle, int sequence) {
    model.trace_event(cycle, slice_of(flow, dest), handle, 0, sequence);
    run(2);
  }

  // the lock table takes the seal of the flow's oldest waiting vector in the slice of the key
  void lock_request(uint32_t flow, unsigned dest, unsigned slot) {
    model.lock_request(cycle, slice_of(flow, dest), flow, slot);
    run(1);
  }

  SeenVector vector(uint32_t flow, unsigned dest, FlowClass flow_class, uint16_t sequence, SealReason reason,
                    const std::vector<uint32_t>& handles) {
    SeenVector seen;
    seen.header_ps = now_ps();
    seen.link = link_of(dest);
    seen.header.dest = dest;
    seen.header.count = unsigned(handles.size());
    seen.header.flow_class = flow_class;
    seen.header.flow = flow;
    seen.header.sequence = sequence;
    seen.header.tag = next_tag++;
    seen.header.reason = reason;
    seen.handles = handles;
    return seen;
  }

  // dispatch a vector now, then let its frame pass
  SeenVector send(uint32_t flow, unsigned dest, FlowClass flow_class, uint16_t sequence, SealReason reason,
                  const std::vector<uint32_t>& handles) {
    SeenVector seen = vector(flow, dest, flow_class, sequence, reason, handles);
    model.vector_seen(seen);
    return seen;
  }

  void release(const SeenVector& seen) {
    model.release_sent(now_ps(), 0, {seen.header.flow, seen.header.dest, seen.header.tag});
  }

  void wait_ps(uint64_t duration) { run(uint64_t(double(duration) / config_.core_period_ps) + 1); }

  uint64_t finish() {
    model.finish(now_ps());
    return model.summary().errors;
  }

  uint64_t errors(ErrorKind kind) const { return model.summary().errors_by_kind[unsigned(kind)]; }

  void show() const {
    std::ostringstream text;
    model.print_summary(text);
    std::cout << text.str();
  }

  ModelConfig config_;
  Model model;
  uint64_t cycle = 1000;
  uint32_t next_handle = 0x1000;
  uint32_t next_tag = 0x800;
};

// Expects exactly the given errors and no others
void expect_only(Bench& bench, ErrorKind kind, uint64_t count) {
  CHECK_EQ(bench.errors(kind), count);
  CHECK_EQ(bench.model.summary().errors, count);
  if (bench.model.summary().errors != count)
    bench.show();
}

void expect_clean(Bench& bench) {
  CHECK_EQ(bench.model.summary().errors, 0u);
  CHECK(bench.model.passed());
  if (bench.model.summary().errors)
    bench.show();
}

// Seals a one-member vector of each key, the second gap cycles after the first,
// shows both at the pins the given times after the first was sent and finishes
void seal_pair(Bench& bench, uint32_t first_flow, unsigned first_dest, uint32_t second_flow, unsigned second_dest,
               uint64_t gap_cycles, uint64_t first_header, uint64_t second_header) {
  bench.flow(first_flow, FlowClass::parallel, 1);
  bench.flow(second_flow, FlowClass::parallel, 1);
  uint64_t sent = bench.now_ps();
  uint32_t first = bench.event(first_flow, first_dest);
  bench.run(gap_cycles);
  uint32_t second = bench.event(second_flow, second_dest);
  SeenVector older = bench.vector(first_flow, first_dest, FlowClass::parallel, 0, SealReason::count, {first});
  older.header_ps = sent + first_header;
  SeenVector younger = bench.vector(second_flow, second_dest, FlowClass::parallel, second_flow == first_flow ? 1 : 0,
                                    SealReason::count, {second});
  younger.header_ps = sent + second_header;
  bench.model.vector_seen(first_header < second_header ? older : younger);
  bench.model.vector_seen(first_header < second_header ? younger : older);
  bench.wait_ps(10 * kMicrosecond);
  bench.finish();
}

}  // namespace

TEST(count_seal) {
  Bench bench;
  bench.flow(0x100, FlowClass::parallel, 4, 0, 0, 100);
  std::vector<uint32_t> handles;
  for (int index = 0; index < 8; ++index)
    handles.push_back(bench.event(0x100, 2));
  bench.send(0x100, 2, FlowClass::parallel, 100, SealReason::count, {handles.begin(), handles.begin() + 4});
  bench.send(0x100, 2, FlowClass::parallel, 104, SealReason::count, {handles.begin() + 4, handles.end()});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().seals[0], 2u);
  CHECK_EQ(bench.model.summary().vectors_dispatched, 2u);
  CHECK_EQ(bench.model.summary().vectors_open_at_end, 0u);
}

TEST(keys_and_sequence_per_flow) {
  // one flow over two destinations shares its sequence numbers
  Bench bench;
  bench.flow(0x200, FlowClass::ordered, 2, 0, 0, 65535);
  uint32_t first = bench.event(0x200, 1);
  uint32_t second = bench.event(0x200, 6);
  uint32_t third = bench.event(0x200, 1);
  uint32_t fourth = bench.event(0x200, 6);
  bench.send(0x200, 6, FlowClass::ordered, 0, SealReason::count, {second, fourth});
  bench.send(0x200, 1, FlowClass::ordered, 65535, SealReason::count, {first, third});
  bench.finish();
  expect_clean(bench);
}

TEST(byte_seal) {
  Bench bench;
  bench.flow(0x300, FlowClass::parallel, 32, 2);
  uint32_t first = bench.event(0x300, 3, 1000);
  uint32_t second = bench.event(0x300, 3, 1000);
  uint32_t third = bench.event(0x300, 3, 48);
  uint32_t fourth = bench.event(0x300, 3, 1);
  bench.send(0x300, 3, FlowClass::parallel, 0, SealReason::bytes, {first, second, third});

  // a byte limit of zero never seals
  bench.flow(0x301, FlowClass::parallel, 3, 0);
  std::vector<uint32_t> handles;
  for (int index = 0; index < 3; ++index)
    handles.push_back(bench.event(0x301, 3, 65535));
  bench.send(0x301, 3, FlowClass::parallel, 0, SealReason::count, handles);
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().seals[1], 1u);
  CHECK_EQ(bench.model.summary().vectors_open_at_end, 1u);
  (void)fourth;
}

TEST(count_and_byte_tie) {
  Bench bench;
  bench.flow(0x400, FlowClass::parallel, 2, 1);
  uint32_t first = bench.event(0x400, 0, 512);
  uint32_t second = bench.event(0x400, 0, 512);
  bench.send(0x400, 0, FlowClass::parallel, 0, SealReason::count, {first, second});
  bench.finish();
  expect_clean(bench);

  // the wrong reason in the header is a mismatch
  Bench wrong;
  wrong.flow(0x400, FlowClass::parallel, 2, 1);
  first = wrong.event(0x400, 0, 512);
  second = wrong.event(0x400, 0, 512);
  wrong.send(0x400, 0, FlowClass::parallel, 0, SealReason::bytes, {first, second});
  wrong.finish();
  expect_only(wrong, ErrorKind::field_mismatch, 1);
}

TEST(resource_drop_keeps_sequence) {
  Bench bench;
  bench.flow(0x500, FlowClass::parallel, 3, 0, 0, 10);
  uint32_t first = bench.event(0x500, 4);
  bench.event(0x500, 4, 64, 2);
  uint32_t third = bench.event(0x500, 4);
  uint32_t fourth = bench.event(0x500, 4);
  uint32_t fifth = bench.event(0x500, 4);
  bench.send(0x500, 4, FlowClass::parallel, 10, SealReason::count, {first, third, fourth});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().resource_drops[2], 1u);
  CHECK_EQ(bench.model.vectors().back().sequence, 14u);
  CHECK_EQ(bench.model.vectors().back().handles.front(), fifth);
}

TEST(timeout_legal) {
  Bench bench;
  bench.model.set_timeout(0, 1, 10);
  bench.flow(0x600, FlowClass::parallel, 32, 0, 1);
  uint32_t handle = bench.event(0x600, 5);
  const VectorRecord& open = bench.model.vectors().back();
  uint64_t deadline = (open.open_tick + 10) * kTickCycles;
  bench.run(deadline - bench.cycle);
  bench.timeout(0x600, 5);
  bench.run(100);
  bench.send(0x600, 5, FlowClass::parallel, 0, SealReason::timeout, {handle});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().seals[2], 1u);
  CHECK(std::llabs(int64_t(bench.model.vectors().back().reference_ps) - int64_t(bench.ps(deadline))) <= 1);
  CHECK(std::llabs(int64_t(bench.model.vectors().back().latency_ps) - int64_t(bench.ps(100))) <= 1);
}

TEST(timeout_early_detected) {
  Bench bench;
  bench.model.set_timeout(0, 1, 10);
  bench.flow(0x600, FlowClass::parallel, 32, 0, 1);
  bench.event(0x600, 5);
  const VectorRecord& open = bench.model.vectors().back();
  bench.run((open.open_tick + 10) * kTickCycles - 1 - bench.cycle);
  bench.timeout(0x600, 5);
  bench.run(2);
  CHECK_EQ(bench.errors(ErrorKind::timeout_early), 1u);

  // a disabled class never times out
  Bench disabled;
  disabled.flow(0x601, FlowClass::parallel, 32, 0, 2);
  disabled.event(0x601, 5);
  disabled.run(5000);
  disabled.timeout(0x601, 5);
  disabled.run(2);
  CHECK_EQ(disabled.errors(ErrorKind::timeout_early), 1u);

  // and a timeout needs an open vector
  Bench none;
  none.timeout(0x602, 5);
  none.run(2);
  CHECK_EQ(none.errors(ErrorKind::timeout_without_vector), 1u);
}

TEST(timeout_late_and_overdue_detected) {
  ModelConfig config;
  config.timeout_seal_bound_cycles = 16;
  Bench late(config);
  late.model.set_timeout(0, 0, 4);
  late.flow(0x700, FlowClass::parallel, 32);
  late.event(0x700, 1);
  uint64_t deadline = (late.model.vectors().back().open_tick + 4) * kTickCycles;

  // trace the seal 17 cycles late without clocking the model in between
  late.cycle = deadline + 17;
  late.timeout(0x700, 1);
  late.run(1);
  CHECK_EQ(late.errors(ErrorKind::timeout_late), 1u);
  CHECK_EQ(late.model.summary().errors, 1u);

  // exactly at the bound is legal
  Bench bound(config);
  bound.model.set_timeout(0, 0, 4);
  bound.flow(0x700, FlowClass::parallel, 32);
  bound.event(0x700, 1);
  bound.run(deadline + 16 - bound.cycle);
  bound.timeout(0x700, 1);
  bound.run(1);
  CHECK_EQ(bound.model.summary().errors, 0u);
  CHECK_EQ(bound.model.summary().timeout_seals_checked, 1u);
  CHECK_EQ(bound.model.summary().timeout_seal_worst_cycles, 16u);

  // an open vector past its bound is reported while it stays open
  Bench overdue(config);
  overdue.model.set_timeout(0, 0, 4);
  overdue.flow(0x700, FlowClass::parallel, 32);
  overdue.event(0x700, 1);
  overdue.run(deadline + 16 - overdue.cycle);
  CHECK_EQ(overdue.model.summary().errors, 0u);
  overdue.run(1);
  CHECK_EQ(overdue.errors(ErrorKind::timeout_overdue), 1u);
  overdue.run(1000);
  CHECK_EQ(overdue.model.summary().errors, 1u);
}

namespace {

// Opens one vector on each of the given keys in one cycle, all in slice 0, and
// returns their flows. They share one deadline.
std::vector<uint32_t> burst_in_slice(Bench& bench, unsigned count, unsigned dest) {
  std::vector<uint32_t> flows;
  for (uint32_t flow = 0x2000; flows.size() < count; ++flow)
    if (slice_of(flow, dest) == 0) {
      bench.flow(flow, FlowClass::parallel, 32);
      flows.push_back(flow);
    }
  std::vector<uint32_t> handles;
  for (uint32_t flow : flows) {
    uint32_t handle = bench.next_handle++;
    bench.model.event_sent(bench.now_ps(), 0, {flow, dest, 64, handle});
    handles.push_back(handle);
  }
  bench.run(10);
  for (uint32_t handle : handles)
    bench.model.trace_event(bench.cycle, 0, handle, 0);
  bench.run(1);
  return flows;
}

}  // namespace

TEST(timeout_burst_sealed_at_the_rate) {
  // 40 vectors of one slice reach one deadline, and one seal a cycle keeps up
  ModelConfig config;
  Bench fast(config);
  fast.model.set_timeout(0, 0, 4);
  std::vector<uint32_t> flows = burst_in_slice(fast, 40, 3);
  uint64_t deadline = (fast.model.vectors().back().open_tick + 4) * kTickCycles;
  fast.run(deadline + 3 - fast.cycle);
  for (uint32_t flow : flows) {
    fast.timeout(flow, 3);
    fast.run(1);
  }
  fast.run(100);
  CHECK_EQ(fast.model.summary().errors, 0u);
  CHECK_EQ(fast.model.summary().timeout_seals_checked, 40u);

  // one seal every 8 cycles falls behind after a few vectors
  Bench slow(config);
  slow.model.set_timeout(0, 0, 4);
  flows = burst_in_slice(slow, 40, 3);
  slow.run(deadline + 3 - slow.cycle);
  for (uint32_t flow : flows) {
    slow.timeout(flow, 3);
    slow.run(8);
  }
  slow.run(100);
  CHECK(slow.errors(ErrorKind::timeout_late) + slow.errors(ErrorKind::timeout_overdue) >= 30u);
  CHECK_EQ(slow.model.summary().errors,
           slow.errors(ErrorKind::timeout_late) + slow.errors(ErrorKind::timeout_overdue));
  CHECK(!slow.model.passed() || slow.model.summary().errors > 0);
}

TEST(count_seal_after_deadline_takes_a_turn) {
  // two vectors of slice 0 share a deadline, and the first is sealed by count after it
  uint32_t flows[2] = {0, 0};
  for (uint32_t flow = 0x3000, found = 0; found < 2; ++flow)
    if (slice_of(flow, 3) == 0)
      flows[found++] = flow;
  auto open_both = [&](Bench& bench) {
    bench.model.set_timeout(0, 0, 4);
    bench.flow(flows[0], FlowClass::parallel, 2);
    bench.flow(flows[1], FlowClass::parallel, 32);
    uint32_t first = bench.next_handle++;
    uint32_t second = bench.next_handle++;
    bench.model.event_sent(bench.now_ps(), 0, {flows[0], 3, 64, first});
    bench.model.event_sent(bench.now_ps(), 0, {flows[1], 3, 64, second});
    bench.run(10);
    bench.model.trace_event(bench.cycle, 0, first, 0);
    bench.model.trace_event(bench.cycle, 0, second, 0);
    bench.run(1);
    uint64_t deadline = (bench.model.vectors().back().open_tick + 4) * kTickCycles;
    bench.run(deadline - 5 - bench.cycle);
    bench.event(flows[0], 3);
    return deadline;
  };

  // the second is then due one interval after the first
  Bench legal;
  uint64_t deadline = open_both(legal);
  legal.run(deadline + 22 - legal.cycle);
  legal.timeout(flows[1], 3);
  legal.run(1);
  CHECK_EQ(legal.model.summary().errors, 0u);
  CHECK_EQ(legal.model.summary().timeout_seals_checked, 1u);

  // and one cycle more is late
  Bench late;
  deadline = open_both(late);
  late.cycle = deadline + 23;
  late.timeout(flows[1], 3);
  late.run(1);
  CHECK_EQ(late.errors(ErrorKind::timeout_late), 1u);
}

TEST(timeout_register_change) {
  Bench bench;
  bench.model.set_timeout(0, 2, 1000);
  bench.flow(0x800, FlowClass::parallel, 32, 0, 2);
  uint32_t handle = bench.event(0x800, 7);
  uint64_t open_tick = bench.model.vectors().back().open_tick;

  // shorten the timeout below the current age, the deadline is now
  bench.run((open_tick + 50) * kTickCycles - bench.cycle);
  bench.model.set_timeout(bench.cycle, 2, 10);
  bench.run(3);
  bench.timeout(0x800, 7);
  bench.run(1);
  bench.send(0x800, 7, FlowClass::parallel, 0, SealReason::timeout, {handle});
  CHECK_EQ(bench.model.summary().errors, 0u);

  // shorten it briefly, a seal within the register latency still passes
  bench.model.set_timeout(bench.cycle, 2, 1000);
  uint32_t second = bench.event(0x800, 7);
  open_tick = bench.model.vectors().back().open_tick;
  bench.run((open_tick + 20) * kTickCycles - bench.cycle);
  bench.model.set_timeout(bench.cycle, 2, 15);
  bench.run(1);
  bench.model.set_timeout(bench.cycle, 2, 100);
  bench.run(2);
  bench.timeout(0x800, 7);
  bench.run(1);
  bench.send(0x800, 7, FlowClass::parallel, 1, SealReason::timeout, {second});
  CHECK_EQ(bench.model.summary().errors, 0u);

  // but not after it
  bench.event(0x800, 7);
  open_tick = bench.model.vectors().back().open_tick;
  bench.run((open_tick + 20) * kTickCycles - bench.cycle);
  bench.model.set_timeout(bench.cycle, 2, 10);
  bench.run(1);
  bench.model.set_timeout(bench.cycle, 2, 100);
  bench.run(10);
  bench.timeout(0x800, 7);
  bench.run(1);
  expect_only(bench, ErrorKind::timeout_early, 1);
}

TEST(reserved_flow) {
  Bench bench;
  bench.flow(0xFFFFE, FlowClass::parallel, 1);
  bench.flow(0xFFFFD, FlowClass::parallel, 1);
  bench.dropped_event(0xFFFFE, 0);
  bench.dropped_event(0xFFFFF, 0);
  uint32_t kept = bench.event(0xFFFFD, 0);
  bench.send(0xFFFFD, 0, FlowClass::parallel, 0, SealReason::count, {kept});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().reserved_drops, 2u);

  // a committed event of a reserved flow is an error
  Bench committed;
  committed.event(0xFFFFF, 0);
  committed.finish();
  expect_only(committed, ErrorKind::context_drop_committed, 1);
}

TEST(disabled_class_and_check_bits) {
  Bench bench;
  bench.flow(0x900, FlowClass::disabled, 1);
  FlowContext context;
  context.count_limit = 1;
  bench.model.set_context(0x901, encode_context(context) ^ (uint64_t(1) << 33));
  bench.dropped_event(0x900, 0);
  bench.dropped_event(0x901, 0);
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().disabled_drops, 1u);
  CHECK_EQ(bench.model.summary().check_drops, 1u);

  // both are errors when a slice commits them
  Bench committed;
  committed.flow(0x900, FlowClass::disabled, 1);
  committed.model.set_context(0x901, encode_context(context) ^ (uint64_t(1) << 33));
  committed.event(0x900, 0);
  committed.event(0x901, 0);
  committed.finish();
  expect_only(committed, ErrorKind::context_drop_committed, 2);
}

TEST(trace_errors_detected) {
  Bench bench;
  bench.flow(0xA00, FlowClass::parallel, 1);

  // wrong slice, unknown handle and an event never committed
  uint32_t handle = bench.next_handle++;
  bench.model.event_sent(bench.now_ps(), 0, {0xA00, 2, 64, handle});
  bench.run(5);
  bench.model.trace_event(bench.cycle, (slice_of(0xA00, 2) + 1) % 4, handle, 0);
  bench.model.trace_event(bench.cycle, 0, 0xBAD, 0);
  bench.run(1);
  bench.dropped_event(0xA00, 3);
  uint32_t lost = bench.dropped_event(0xA00, 4);
  bench.model.event_lost(lost);
  bench.send(0xA00, 2, FlowClass::parallel, 0, SealReason::count, {handle});
  bench.finish();
  CHECK_EQ(bench.errors(ErrorKind::wrong_slice), 1u);
  CHECK_EQ(bench.errors(ErrorKind::unknown_handle), 1u);
  CHECK_EQ(bench.errors(ErrorKind::untraced_event), 1u);
  CHECK_EQ(bench.model.summary().errors, 3u);
  CHECK_EQ(bench.model.summary().events_lost, 1u);
}

TEST(timeout_and_event_in_one_cycle) {
  // the timeout applies first even when traced second
  Bench bench;
  bench.model.set_timeout(0, 0, 2);
  bench.flow(0xB00, FlowClass::parallel, 32);
  uint32_t first = bench.event(0xB00, 9);
  bench.run((bench.model.vectors().back().open_tick + 2) * kTickCycles + 2 - bench.cycle);
  uint32_t second = bench.next_handle++;
  bench.model.event_sent(bench.now_ps(), 0, {0xB00, 9, 64, second});
  bench.model.trace_event(bench.cycle, slice_of(0xB00, 9), second, 0);
  bench.timeout(0xB00, 9);
  bench.run(1);
  bench.send(0xB00, 9, FlowClass::parallel, 0, SealReason::timeout, {first});
  CHECK_EQ(bench.model.vectors().size(), 2u);
  CHECK_EQ(bench.model.vectors().back().handles.front(), second);
  CHECK_EQ(bench.model.summary().errors, 0u);
}

TEST(order_violation_detected) {
  Bench bench;
  bench.flow(0xC00, FlowClass::ordered, 1);
  uint32_t first = bench.event(0xC00, 10);
  uint32_t second = bench.event(0xC00, 10);
  bench.send(0xC00, 10, FlowClass::ordered, 1, SealReason::count, {second});
  bench.send(0xC00, 10, FlowClass::ordered, 0, SealReason::count, {first});
  bench.finish();
  expect_only(bench, ErrorKind::order, 1);
}

TEST(field_mismatch_detected) {
  Bench bench;
  bench.flow(0xC10, FlowClass::parallel, 3, 0, 0, 5);
  uint32_t first = bench.event(0xC10, 0);
  uint32_t second = bench.event(0xC10, 0);
  uint32_t third = bench.event(0xC10, 0);

  // members swapped and a wrong sequence, each against the model's vector
  bench.send(0xC10, 0, FlowClass::parallel, 5, SealReason::count, {first, third, second});
  for (int index = 0; index < 3; ++index)
    bench.event(0xC10, 0);
  SeenVector seen = bench.vector(0xC10, 0, FlowClass::parallel, 9, SealReason::count,
                                 {first + 3, second + 3, third + 3});
  bench.model.vector_seen(seen);
  bench.finish();
  expect_only(bench, ErrorKind::field_mismatch, 2);
}

TEST(duplicated_vector_detected) {
  Bench bench;
  bench.flow(0xD00, FlowClass::parallel, 2);
  uint32_t first = bench.event(0xD00, 11);
  uint32_t second = bench.event(0xD00, 11);
  SeenVector seen = bench.send(0xD00, 11, FlowClass::parallel, 0, SealReason::count, {first, second});
  seen.header_ps = bench.now_ps();
  seen.header.tag = bench.next_tag++;
  bench.model.vector_seen(seen);
  bench.finish();
  expect_only(bench, ErrorKind::duplicated_vector, 1);
}

TEST(unexpected_and_early_vectors_detected) {
  Bench bench;
  bench.flow(0xD10, FlowClass::parallel, 4);
  uint32_t first = bench.event(0xD10, 12);
  uint32_t second = bench.event(0xD10, 12);

  // the design sealed a vector that the model still holds open
  bench.send(0xD10, 12, FlowClass::parallel, 0, SealReason::count, {first, second});
  CHECK_EQ(bench.errors(ErrorKind::vector_not_sealed), 1u);

  // a vector of handles that were never sent
  bench.send(0xD10, 12, FlowClass::parallel, 0, SealReason::count, {0x77777777});
  CHECK_EQ(bench.errors(ErrorKind::unexpected_vector), 1u);

  // a frame with a CRC error and a destination on the wrong link
  SeenVector broken = bench.vector(0xD10, 12, FlowClass::parallel, 0, SealReason::count, {0x77777778});
  broken.crc_ok = false;
  broken.link = 0;
  bench.model.vector_seen(broken);
  CHECK_EQ(bench.errors(ErrorKind::egress_format), 1u);
  CHECK_EQ(bench.errors(ErrorKind::wrong_link), 1u);
  CHECK_EQ(bench.errors(ErrorKind::unexpected_vector), 2u);
}

TEST(tag_reuse_detected) {
  Bench bench;
  bench.flow(0xD20, FlowClass::parallel, 1);
  uint32_t first = bench.event(0xD20, 1);
  uint32_t second = bench.event(0xD20, 1);
  SeenVector seen = bench.send(0xD20, 1, FlowClass::parallel, 0, SealReason::count, {first});
  SeenVector again = bench.vector(0xD20, 1, FlowClass::parallel, 1, SealReason::count, {second});
  again.header.tag = seen.header.tag;
  bench.model.vector_seen(again);
  bench.finish();
  expect_only(bench, ErrorKind::tag_reused, 1);
}

TEST(missing_vector_detected) {
  Bench bench;
  bench.flow(0xE00, FlowClass::parallel, 1);
  bench.event(0xE00, 13);
  uint32_t second = bench.event(0xE00, 13);
  uint32_t third = bench.event(0xE00, 13);
  bench.finish();
  expect_only(bench, ErrorKind::missing_vector, 3);
  (void)second;
  (void)third;

  // skipped while its link was up, the first vector is an order error and then missing
  Bench skipped;
  skipped.flow(0xE00, FlowClass::parallel, 1);
  skipped.event(0xE00, 13);
  second = skipped.event(0xE00, 13);
  skipped.send(0xE00, 13, FlowClass::parallel, 1, SealReason::count, {second});
  skipped.finish();
  CHECK_EQ(skipped.errors(ErrorKind::order), 1u);
  CHECK_EQ(skipped.errors(ErrorKind::missing_vector), 1u);
  CHECK_EQ(skipped.model.summary().errors, 2u);
}

TEST(flushed_vector_accepted_while_link_down) {
  ModelConfig config;
  config.link_down_margin_ps = 0;
  Bench bench(config);
  bench.flow(0xE10, FlowClass::parallel, 1);
  bench.event(0xE10, 13);
  bench.model.egress_link_state(bench.now_ps(), link_of(13), false);
  bench.run(500);
  bench.model.egress_link_state(bench.now_ps(), link_of(13), true);
  bench.run(500);
  uint32_t second = bench.event(0xE10, 13);
  bench.send(0xE10, 13, FlowClass::parallel, 1, SealReason::count, {second});
  bench.event(0xE10, 13);
  bench.model.egress_link_state(bench.now_ps(), link_of(13), false);
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().vectors_flushed, 2u);

  // a link that was down only before the seal excuses nothing
  Bench before(config);
  before.flow(0xE10, FlowClass::parallel, 1);
  before.model.egress_link_state(before.now_ps(), link_of(13), false);
  before.run(100);
  before.model.egress_link_state(before.now_ps(), link_of(13), true);
  before.run(100);
  before.event(0xE10, 13);
  before.finish();
  expect_only(before, ErrorKind::missing_vector, 1);
}

TEST(header_cut_by_link_drop_counts_as_flushed) {
  ModelConfig config;
  config.link_down_margin_ps = 0;

  // pass a cut header through the parser as the receiver does
  auto cut_frame = [](Bench& bench, uint32_t flow, unsigned dest, bool link_drops, unsigned count = 1) {
    VectorHeader header;
    header.dest = dest;
    header.count = count;
    header.flow = flow;
    header.tag = bench.next_tag++;
    std::array<uint32_t, 3> words = encode_header(header);
    EgressParser parser;
    parser.push(kEgressIdle, bench.now_ps());
    parser.push(words[0], bench.now_ps() + 32000);
    for (uint64_t word = 2; word < 5; ++word)
      parser.push(kEgressTraining, bench.now_ps() + 32000 * word);
    while (parser.has_frame())
      bench.model.vector_seen(parser.pop_frame(), link_of(dest));
    if (link_drops)
      bench.model.egress_link_state(bench.now_ps() + 64000, link_of(dest), false);
    bench.run(100);
  };

  Bench bench(config);
  bench.flow(0xE20, FlowClass::parallel, 1);
  bench.event(0xE20, 13);
  cut_frame(bench, 0xE20, 13, true);
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().headers_cut, 1u);
  CHECK_EQ(bench.model.summary().vectors_flushed, 1u);
  CHECK_EQ(bench.model.summary().vectors_dispatched, 0u);

  // a cut header whose link never went down
  Bench up(config);
  up.flow(0xE20, FlowClass::parallel, 1);
  up.event(0xE20, 13);
  cut_frame(up, 0xE20, 13, false);
  up.finish();
  CHECK_EQ(up.errors(ErrorKind::egress_format), 1u);
  CHECK_EQ(up.errors(ErrorKind::missing_vector), 1u);
  CHECK_EQ(up.model.summary().errors, 2u);

  // a cut header with a member count of 0
  Bench zero(config);
  zero.flow(0xE20, FlowClass::parallel, 1);
  zero.event(0xE20, 13);
  cut_frame(zero, 0xE20, 13, true, 0);
  zero.finish();
  expect_only(zero, ErrorKind::egress_format, 1);
}

TEST(flushed_holder_is_a_lock_wait) {
  ModelConfig config;
  config.link_down_margin_ps = 0;

  // the flow's vector for link 3 holds the lock until link 3 drops it
  Bench bench(config);
  bench.flow(0xF10, FlowClass::atomic, 1);
  bench.event(0xF10, 13);
  uint32_t second = bench.event(0xF10, 0);
  bench.wait_ps(1 * kMicrosecond);
  bench.model.egress_link_state(bench.now_ps(), link_of(13), false);
  bench.wait_ps(1500000);
  bench.send(0xF10, 0, FlowClass::atomic, 1, SealReason::count, {second});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().vectors_flushed, 1u);
  CHECK_EQ(bench.model.summary().latency_lock_waits, 1u);

  // a holder dropped long before the vector's last member leaves it checked
  Bench early(config);
  early.flow(0xF10, FlowClass::atomic, 1);
  early.event(0xF10, 13);
  early.wait_ps(1 * kMicrosecond);
  early.model.egress_link_state(early.now_ps(), link_of(13), false);
  early.wait_ps(20 * kMicrosecond);
  second = early.event(0xF10, 0);
  early.wait_ps(2500000);
  early.send(0xF10, 0, FlowClass::atomic, 1, SealReason::count, {second});
  early.finish();
  expect_only(early, ErrorKind::latency_bound, 1);
}

TEST(lock_violation_detected) {
  Bench bench;
  bench.flow(0xF00, FlowClass::atomic, 1);
  uint32_t first = bench.event(0xF00, 0);
  uint32_t second = bench.event(0xF00, 5);
  bench.send(0xF00, 0, FlowClass::atomic, 0, SealReason::count, {first});
  bench.wait_ps(5 * kMicrosecond);
  bench.send(0xF00, 5, FlowClass::atomic, 1, SealReason::count, {second});
  bench.finish();
  expect_only(bench, ErrorKind::lock, 1);

  // a release sent before the second header makes it legal
  Bench released;
  released.flow(0xF00, FlowClass::atomic, 1);
  first = released.event(0xF00, 0);
  second = released.event(0xF00, 5);
  SeenVector holder = released.send(0xF00, 0, FlowClass::atomic, 0, SealReason::count, {first});
  released.wait_ps(2 * kMicrosecond);
  released.release(holder);
  released.wait_ps(1 * kMicrosecond);
  released.send(0xF00, 5, FlowClass::atomic, 1, SealReason::count, {second});
  released.finish();
  expect_clean(released);
  CHECK_EQ(released.model.summary().releases_matched, 1u);
  CHECK_EQ(released.model.summary().latency_lock_waits, 1u);

  // a release sent after the second header is too late
  Bench late;
  late.flow(0xF00, FlowClass::atomic, 1);
  first = late.event(0xF00, 0);
  second = late.event(0xF00, 5);
  holder = late.send(0xF00, 0, FlowClass::atomic, 0, SealReason::count, {first});
  late.wait_ps(2 * kMicrosecond);
  late.send(0xF00, 5, FlowClass::atomic, 1, SealReason::count, {second});
  late.wait_ps(1 * kMicrosecond);
  late.release(holder);
  late.finish();
  expect_only(late, ErrorKind::lock, 1);
  CHECK_EQ(late.model.summary().releases_matched, 1u);

  // a release for the wrong tag frees nothing
  Bench wrong_tag;
  wrong_tag.flow(0xF00, FlowClass::atomic, 1);
  first = wrong_tag.event(0xF00, 0);
  second = wrong_tag.event(0xF00, 5);
  holder = wrong_tag.send(0xF00, 0, FlowClass::atomic, 0, SealReason::count, {first});
  wrong_tag.wait_ps(2 * kMicrosecond);
  holder.header.tag ^= 1 << 11;
  wrong_tag.release(holder);
  wrong_tag.wait_ps(1 * kMicrosecond);
  wrong_tag.send(0xF00, 5, FlowClass::atomic, 1, SealReason::count, {second});
  wrong_tag.finish();
  expect_only(wrong_tag, ErrorKind::lock, 1);
  CHECK_EQ(wrong_tag.model.summary().releases_unmatched, 1u);
}

TEST(watchdog_allowance_counted) {
  ModelConfig config;
  config.watchdog_ps = 20 * kMicrosecond;
  config.watchdog_slack_ps = 1 * kMicrosecond;
  Bench bench(config);
  bench.flow(0xF10, FlowClass::atomic, 1);
  uint32_t first = bench.event(0xF10, 0);
  uint32_t second = bench.event(0xF10, 5);
  uint32_t third = bench.event(0xF10, 6);
  bench.send(0xF10, 0, FlowClass::atomic, 0, SealReason::count, {first});
  bench.wait_ps(19 * kMicrosecond + 1000);
  bench.send(0xF10, 5, FlowClass::atomic, 1, SealReason::count, {second});
  bench.wait_ps(15 * kMicrosecond);
  bench.send(0xF10, 6, FlowClass::atomic, 2, SealReason::count, {third});
  bench.finish();
  expect_only(bench, ErrorKind::lock, 1);
  CHECK_EQ(bench.model.summary().watchdog_allowances, 1u);
}

TEST(lock_passed_on_by_link_drop) {
  ModelConfig config;
  config.link_down_margin_ps = 0;
  Bench bench(config);
  bench.flow(0xF20, FlowClass::atomic, 4);
  std::vector<uint32_t> handles;
  for (int index = 0; index < 4; ++index)
    handles.push_back(bench.event(0xF20, 0));
  uint32_t other = bench.event(0xF20, 8);
  for (int index = 0; index < 3; ++index)
    bench.event(0xF20, 8);
  SeenVector cut = bench.vector(0xF20, 0, FlowClass::atomic, 0, SealReason::count, {handles[0], handles[1]});
  cut.header.count = 4;
  cut.truncated = true;
  cut.crc_ok = false;
  bench.model.vector_seen(cut);
  bench.run(10);
  bench.model.egress_link_state(bench.now_ps(), 0, false);
  bench.wait_ps(1 * kMicrosecond);
  std::vector<uint32_t> rest{other, other + 1, other + 2, other + 3};
  bench.send(0xF20, 8, FlowClass::atomic, 4, SealReason::count, rest);
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().lock_cleared_by_flush, 1u);
  CHECK_EQ(bench.model.summary().vectors_truncated, 1u);
}

TEST(whole_frame_keeps_lock_across_link_drop) {
  ModelConfig config;
  config.link_down_margin_ps = 0;
  Bench bench(config);
  bench.flow(0xF28, FlowClass::atomic, 1);
  uint32_t first = bench.event(0xF28, 0);
  uint32_t second = bench.event(0xF28, 4);
  SeenVector whole = bench.send(0xF28, 0, FlowClass::atomic, 0, SealReason::count, {first});
  bench.run(10);
  bench.model.egress_link_state(bench.now_ps(), 0, false);
  bench.wait_ps(700000);
  bench.send(0xF28, 4, FlowClass::atomic, 1, SealReason::count, {second});
  bench.wait_ps(2 * kMicrosecond);
  bench.release(whole);
  bench.finish();
  expect_only(bench, ErrorKind::lock, 1);
  CHECK_EQ(bench.model.summary().lock_cleared_by_flush, 0u);
}

TEST(watchdog_change_takes_effect) {
  ModelConfig config;
  config.watchdog_ps = 50 * kMicrosecond;
  config.watchdog_slack_ps = 1 * kMicrosecond;

  // a lowered watchdog retires the holder from the time of the change
  Bench bench(config);
  bench.flow(0xF18, FlowClass::atomic, 1);
  uint32_t first = bench.event(0xF18, 0);
  uint32_t second = bench.event(0xF18, 5);
  bench.send(0xF18, 0, FlowClass::atomic, 0, SealReason::count, {first});
  bench.wait_ps(2 * kMicrosecond);
  bench.model.set_watchdog(bench.now_ps(), 5 * kMicrosecond);
  bench.wait_ps(5 * kMicrosecond);
  bench.send(0xF18, 5, FlowClass::atomic, 1, SealReason::count, {second});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().watchdog_allowances, 1u);

  // a watchdog set after the second header excuses nothing
  Bench after(config);
  after.model.set_watchdog(0, 0);
  after.flow(0xF18, FlowClass::atomic, 1);
  first = after.event(0xF18, 0);
  second = after.event(0xF18, 5);
  after.send(0xF18, 0, FlowClass::atomic, 0, SealReason::count, {first});
  after.wait_ps(6 * kMicrosecond);
  after.send(0xF18, 5, FlowClass::atomic, 1, SealReason::count, {second});
  after.wait_ps(4 * kMicrosecond);
  after.model.set_watchdog(after.now_ps(), 5 * kMicrosecond);
  after.finish();
  expect_only(after, ErrorKind::lock, 1);

  // a change that goes back in time is a usage error
  Bench back(config);
  back.model.set_watchdog(10 * kMicrosecond, 1 * kMicrosecond);
  back.model.set_watchdog(5 * kMicrosecond, 2 * kMicrosecond);
  back.finish();
  expect_only(back, ErrorKind::usage, 1);
}

TEST(core_reset_window) {
  // a vector cut on the wire and one queued at the reset may still appear
  Bench bench;
  bench.flow(0xA10, FlowClass::parallel, 2);
  uint32_t first = bench.event(0xA10, 3);
  bench.event(0xA10, 3);
  uint32_t third = bench.event(0xA10, 3);
  uint32_t fourth = bench.event(0xA10, 3);
  bench.event(0xA10, 3);
  SeenVector cut = bench.vector(0xA10, 3, FlowClass::parallel, 0, SealReason::count, {first});
  cut.header.count = 2;
  cut.truncated = true;
  cut.crc_ok = false;
  bench.run(20);
  bench.model.core_reset(bench.cycle, bench.now_ps());
  bench.model.vector_seen(cut);
  bench.run(100);
  bench.model.core_reset_end(bench.cycle, bench.now_ps());
  bench.run(50);
  bench.send(0xA10, 3, FlowClass::parallel, 2, SealReason::count, {third, fourth});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().vectors_cut_by_reset, 1u);
  CHECK_EQ(bench.model.summary().vectors_sent_across_reset, 1u);
  CHECK_EQ(bench.model.summary().vectors_lost_to_reset, 1u);

  // a frame cut right after its header is matched by its sequence
  Bench header_only;
  header_only.flow(0xA10, FlowClass::parallel, 2);
  header_only.event(0xA10, 3);
  header_only.event(0xA10, 3);
  SeenVector bare = header_only.vector(0xA10, 3, FlowClass::parallel, 0, SealReason::count, {});
  bare.header.count = 2;
  bare.truncated = true;
  bare.crc_ok = false;
  header_only.model.core_reset(header_only.cycle, header_only.now_ps());
  header_only.model.vector_seen(bare);
  header_only.finish();
  expect_clean(header_only);
  CHECK_EQ(header_only.model.summary().vectors_cut_by_reset, 1u);

  // after the window the same vector is unexpected
  Bench late;
  late.flow(0xA10, FlowClass::parallel, 2);
  first = late.event(0xA10, 3);
  uint32_t second = late.event(0xA10, 3);
  late.model.core_reset(late.cycle, late.now_ps());
  late.run(100);
  late.model.core_reset_end(late.cycle, late.now_ps());
  late.wait_ps(late.config_.reset_after_ps + 1000);
  late.send(0xA10, 3, FlowClass::parallel, 0, SealReason::count, {first, second});
  late.finish();
  expect_only(late, ErrorKind::unexpected_vector, 1);

  // a vector still open at the reset can never leave
  Bench open;
  open.flow(0xA10, FlowClass::parallel, 3);
  first = open.event(0xA10, 3);
  second = open.event(0xA10, 3);
  open.model.core_reset(open.cycle, open.now_ps());
  open.send(0xA10, 3, FlowClass::parallel, 0, SealReason::count, {first, second});
  open.finish();
  expect_only(open, ErrorKind::vector_not_sealed, 1);
}

TEST(atomic_seal_order_detected) {
  ModelConfig config;
  config.atomic_seal_window_cycles = 8;
  Bench bench(config);
  bench.flow(0xF30, FlowClass::atomic, 1);
  uint32_t first = bench.event(0xF30, 1);
  uint32_t second = bench.event(0xF30, 9);
  SeenVector later = bench.send(0xF30, 9, FlowClass::atomic, 1, SealReason::count, {second});
  bench.wait_ps(2 * kMicrosecond);
  bench.release(later);
  bench.wait_ps(1 * kMicrosecond);
  bench.send(0xF30, 1, FlowClass::atomic, 0, SealReason::count, {first});
  bench.finish();
  expect_only(bench, ErrorKind::atomic_order, 1);

  // seals within the window may leave in either order
  Bench close(config);
  close.flow(0xF30, FlowClass::atomic, 1);
  first = close.next_handle++;
  second = close.next_handle++;
  close.model.event_sent(close.now_ps(), 0, {0xF30, 1, 64, first});
  close.model.event_sent(close.now_ps(), 1, {0xF30, 9, 64, second});
  close.run(10);
  close.model.trace_event(close.cycle, slice_of(0xF30, 1), first, 0);
  close.run(8);
  close.model.trace_event(close.cycle, slice_of(0xF30, 9), second, 0);
  close.run(100);
  later = close.send(0xF30, 9, FlowClass::atomic, 1, SealReason::count, {second});
  close.wait_ps(2 * kMicrosecond);
  close.release(later);
  close.wait_ps(1 * kMicrosecond);
  close.send(0xF30, 1, FlowClass::atomic, 0, SealReason::count, {first});
  close.finish();
  expect_clean(close);
}

TEST(latency_histogram) {
  ModelConfig config;
  config.histogram_bin_ps = 100000;
  config.histogram_bins = 50;
  Bench bench(config);
  bench.flow(0x1000, FlowClass::parallel, 1);

  // uncontended vectors of known latency
  uint64_t latencies[] = {150000, 950000, 1999000};
  for (uint64_t latency : latencies) {
    uint64_t sent = bench.now_ps();
    uint32_t handle = bench.event(0x1000, 2);
    SeenVector seen = bench.vector(0x1000, 2, FlowClass::parallel, uint16_t(handle - 0x1000), SealReason::count,
                                   {handle});
    seen.header_ps = sent + latency;
    bench.model.vector_seen(seen);
    bench.release(seen);
    bench.wait_ps(5 * kMicrosecond);
  }
  bench.finish();
  expect_clean(bench);
  const LatencyHistogram& histogram = bench.model.summary().uncontended;
  CHECK_EQ(histogram.samples, 3u);
  CHECK_EQ(histogram.bins[1], 1u);
  CHECK_EQ(histogram.bins[9], 1u);
  CHECK_EQ(histogram.bins[19], 1u);
  CHECK_EQ(histogram.max_ps, 1999000u);
  CHECK_EQ(bench.model.summary().latency_checked, 3u);
  CHECK_EQ(bench.model.summary().contended.samples, 0u);
  std::string line = bench.model.summary_line();
  CHECK(line.find("REFMODEL result=PASS errors=0") == 0);
  CHECK(line.find("latency_checked_max_ns=1999") != std::string::npos);
}

TEST(latency_bound_detected) {
  Bench bench;
  bench.flow(0x1100, FlowClass::parallel, 1);
  uint64_t sent = bench.now_ps();
  uint32_t handle = bench.event(0x1100, 2);
  bench.wait_ps(3 * kMicrosecond);
  SeenVector seen = bench.vector(0x1100, 2, FlowClass::parallel, 0, SealReason::count, {handle});
  seen.header_ps = sent + 2000001;
  bench.model.vector_seen(seen);
  bench.finish();
  expect_only(bench, ErrorKind::latency_bound, 1);
  CHECK(bench.model.summary_line().find("result=FAIL") != std::string::npos);
}

TEST(latency_contended_and_waits_not_checked) {
  Bench bench;
  bench.model.set_credit_limit(0, 3, 1);
  bench.flow(0x1200, FlowClass::parallel, 1);
  bench.flow(0x1201, FlowClass::parallel, 1);
  bench.flow(0x1203, FlowClass::parallel, 1);

  // two older vectors of destinations 1 and 0 leave while destination 2 waits
  uint32_t older = bench.event(0x1200, 1);
  uint32_t oldest = bench.event(0x1203, 0);
  uint64_t sent = bench.now_ps();
  uint32_t younger = bench.event(0x1201, 2);
  SeenVector first = bench.vector(0x1200, 1, FlowClass::parallel, 0, SealReason::count, {older});
  first.header_ps = sent + 1000000;
  bench.model.vector_seen(first);
  SeenVector other = bench.vector(0x1203, 0, FlowClass::parallel, 0, SealReason::count, {oldest});
  other.header_ps = sent + 1600000;
  bench.model.vector_seen(other);
  SeenVector second = bench.vector(0x1201, 2, FlowClass::parallel, 0, SealReason::count, {younger});
  second.header_ps = sent + 4000000;
  bench.model.vector_seen(second);
  bench.wait_ps(10 * kMicrosecond);

  // destination 3 has one credit, held when the next vector arrives
  bench.flow(0x1202, FlowClass::parallel, 1);
  uint32_t holder = bench.event(0x1202, 3);
  SeenVector held = bench.send(0x1202, 3, FlowClass::parallel, 0, SealReason::count, {holder});
  bench.wait_ps(1 * kMicrosecond);
  uint32_t starved = bench.event(0x1202, 3);
  bench.wait_ps(3 * kMicrosecond);
  bench.release(held);
  bench.wait_ps(27 * kMicrosecond);
  bench.send(0x1202, 3, FlowClass::parallel, 1, SealReason::count, {starved});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().contended.samples, 1u);
  CHECK_EQ(bench.model.summary().contended.max_ps, 4000000u);
  CHECK_EQ(bench.model.summary().contended_by_frames[2], 1u);
  CHECK_EQ(bench.model.summary().latency_credit_waits, 1u);
  CHECK_EQ(bench.model.summary().latency_checked, 3u);
}

TEST(latency_behind_one_frame_checked) {
  // two vectors of one destination sealed together, the second waits for the first
  Bench bench;
  seal_pair(bench, 0x1300, 2, 0x1300, 2, 0, 1000000, 2800000);
  expect_only(bench, ErrorKind::latency_bound, 1);
  CHECK_EQ(bench.model.vectors()[1].frames_ahead, 1u);

  // one older frame of another destination does not excuse it either
  Bench other;
  seal_pair(other, 0x1301, 1, 0x1300, 2, 0, 1000000, 2300000);
  expect_only(other, ErrorKind::latency_bound, 1);

  // a frame already on the wire at the reference counts as the one frame
  Bench wire;
  wire.flow(0x1300, FlowClass::parallel, 32);
  wire.flow(0x1301, FlowClass::parallel, 1);
  wire.flow(0x1302, FlowClass::parallel, 1);
  std::vector<uint32_t> members;
  for (int index = 0; index < 32; ++index)
    members.push_back(wire.event(0x1300, 1));
  SeenVector long_frame = wire.vector(0x1300, 1, FlowClass::parallel, 0, SealReason::count, members);
  long_frame.header_ps = wire.now_ps() + 500000;
  wire.model.vector_seen(long_frame);
  wire.wait_ps(600000);
  uint32_t first = wire.event(0x1301, 2);
  wire.run(2);
  uint64_t sent = wire.now_ps();
  uint32_t second = wire.event(0x1302, 3);
  SeenVector ahead = wire.vector(0x1301, 2, FlowClass::parallel, 0, SealReason::count, {first});
  ahead.header_ps = long_frame.header_ps + 1152000;
  wire.model.vector_seen(ahead);
  SeenVector behind = wire.vector(0x1302, 3, FlowClass::parallel, 0, SealReason::count, {second});
  behind.header_ps = sent + 2100000;
  wire.model.vector_seen(behind);
  wire.wait_ps(10 * kMicrosecond);
  wire.finish();
  expect_clean(wire);
  CHECK_EQ(wire.model.vectors().back().frames_ahead, 2u);
  CHECK(wire.model.vectors().back().latency_category == LatencyCategory::contended);
  CHECK_EQ(wire.model.summary().contended_by_frames[2], 1u);
}

TEST(latency_overtaken_detected) {
  // a vector of destination 1 sealed well after one of destination 2 leaves first
  Bench bench;
  seal_pair(bench, 0x1400, 2, 0x1401, 1, 40, 1500000, 1200000);
  expect_only(bench, ErrorKind::overtaken, 1);
  CHECK_EQ(bench.model.summary().latency_overtaken, 1u);
  CHECK_EQ(bench.model.summary().latency_overtaken_max_ps, 1500000u);

  // within two ticks the order is free
  Bench close;
  seal_pair(close, 0x1400, 2, 0x1401, 1, 0, 1500000, 1200000);
  expect_clean(close);
  CHECK_EQ(close.model.summary().latency_overtaken, 0u);

  // a destination without credit may be passed over
  Bench starved;
  starved.model.set_credit_limit(0, 2, 0);
  starved.flow(0x1400, FlowClass::parallel, 1);
  starved.flow(0x1401, FlowClass::parallel, 1);
  uint64_t sent = starved.now_ps();
  uint32_t older = starved.event(0x1400, 2);
  starved.run(40);
  uint32_t younger = starved.event(0x1401, 1);
  SeenVector first = starved.vector(0x1401, 1, FlowClass::parallel, 0, SealReason::count, {younger});
  first.header_ps = sent + 1200000;
  starved.model.vector_seen(first);
  starved.model.set_credit_limit(sent + 3000000, 2, 8);
  starved.wait_ps(3 * kMicrosecond);
  SeenVector second = starved.vector(0x1400, 2, FlowClass::parallel, 0, SealReason::count, {older});
  second.header_ps = sent + 3500000;
  starved.model.vector_seen(second);
  starved.wait_ps(10 * kMicrosecond);
  starved.finish();
  CHECK_EQ(starved.errors(ErrorKind::overtaken), 0u);
}

TEST(latency_weighted_link_not_checked) {
  // the same overtaking, and a vector over the bound, on a link in weighted mode
  Bench bench;
  bench.model.set_link_weighted(0, 0, true);
  seal_pair(bench, 0x1400, 2, 0x1401, 1, 40, 2500000, 1200000);
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().latency_weighted, 2u);
  CHECK_EQ(bench.model.summary().latency_overtaken, 0u);

  // back in oldest-first mode before either vector was sealed, the overtaking is reported
  Bench after;
  after.model.set_link_weighted(0, 0, true);
  after.run(1000);
  after.model.set_link_weighted(after.now_ps(), 0, false);
  after.wait_ps(2 * kMicrosecond);
  seal_pair(after, 0x1400, 2, 0x1401, 1, 40, 1500000, 1200000);
  expect_only(after, ErrorKind::overtaken, 1);
  CHECK_EQ(after.model.summary().latency_weighted, 0u);
}

TEST(watchdog_window_checked) {
  ModelConfig config;
  config.watchdog_ps = 20 * kMicrosecond;
  config.watchdog_sweep_cycles = 3000;
  config.watchdog_observed = true;
  uint64_t sweep_ps = uint64_t(std::llround(3000 * config.core_period_ps));
  uint64_t tick_ps = uint64_t(std::llround(16 * config.core_period_ps));

  // retirements inside the window at both ends, then too early, too late and never
  struct Case {
    int64_t offset;
    bool retired;
    uint64_t errors;
  };
  const Case cases[] = {{0, true, 0},
                        {int64_t(sweep_ps), true, 0},
                        {-int64_t(tick_ps) - 1000, true, 1},
                        {int64_t(sweep_ps) + 1000, true, 1},
                        {0, false, 1}};
  for (const Case& item : cases) {
    Bench bench(config);
    bench.flow(0x1500, FlowClass::parallel, 1);
    uint32_t handle = bench.event(0x1500, 4);
    uint64_t pop = bench.now_ps();
    bench.wait_ps(1 * kMicrosecond);
    SeenVector seen = bench.send(0x1500, 4, FlowClass::parallel, 0, SealReason::count, {handle});
    bench.wait_ps(sweep_ps + 30 * kMicrosecond);
    if (item.retired)
      bench.model.watchdog_retired(uint64_t(int64_t(pop + 20 * kMicrosecond) + item.offset), seen.header.tag, pop);
    bench.finish();
    if (item.errors)
      expect_only(bench, ErrorKind::watchdog_window, item.errors);
    else
      expect_clean(bench);
  }

  // a released record is not retired, and one retired after its release is an error
  for (bool retired : {false, true}) {
    Bench released(config);
    released.flow(0x1500, FlowClass::parallel, 1);
    uint32_t handle = released.event(0x1500, 4);
    uint64_t pop = released.now_ps();
    released.wait_ps(1 * kMicrosecond);
    SeenVector seen = released.send(0x1500, 4, FlowClass::parallel, 0, SealReason::count, {handle});
    released.wait_ps(2 * kMicrosecond);
    released.release(seen);
    released.wait_ps(sweep_ps + 30 * kMicrosecond);
    if (retired)
      released.model.watchdog_retired(pop + 21 * kMicrosecond, seen.header.tag, pop);
    released.finish();
    if (retired)
      expect_only(released, ErrorKind::watchdog_window, 1);
    else
      expect_clean(released);
  }
}

TEST(usage_errors_fail_the_run) {
  // a run without finish, without a credit limit or with an unknown flow never passes
  Bench unfinished;
  CHECK(!unfinished.model.passed());

  ModelConfig config;
  Model model(config);
  FlowContext context;
  context.count_limit = 1;
  model.set_context(1, encode_context(context));
  model.event_sent(0, 0, {1, 0, 64, 5});
  model.event_sent(0, 0, {2, 0, 64, 6});
  model.clock(10, 106667);
  model.trace_event(10, slice_of(1, 0), 5, 0);
  model.clock(11, 117333);
  SeenVector seen;
  seen.header_ps = 2000000;
  seen.header.flow = 1;
  seen.header.count = 1;
  seen.handles = {5};
  model.vector_seen(seen);
  model.finish(3000000);
  CHECK(!model.passed());
  CHECK_EQ(model.summary().errors_by_kind[unsigned(ErrorKind::usage)], 2u);
}

namespace {

// A simple in-order design drives the model with random traffic. It shares no
// code with the model beyond the formats, so they must agree on every vector.
struct IdealDesign {
  struct Open {
    std::vector<uint32_t> handles;
    uint64_t bytes = 0;
    uint16_t sequence = 0;
    FlowContext context;
    uint64_t open_tick = 0;
  };

  explicit IdealDesign(Bench& bench) : bench(bench) {}

  static uint64_t timeout_of(unsigned timeout_class) { return 100 + 100 * timeout_class; }

  void dispatch(uint32_t key, SealReason reason) {
    Open& vector = open[key];
    SeenVector seen;
    seen.header.dest = key >> 20;
    seen.header.flow = key & kFlowMask;
    seen.header.count = unsigned(vector.handles.size());
    seen.header.flow_class = vector.context.flow_class;
    seen.header.sequence = vector.sequence;
    seen.header.tag = bench.next_tag++;
    seen.header.reason = reason;
    seen.handles = vector.handles;
    seen.link = link_of(seen.header.dest);
    seen.header_ps = bench.now_ps() + 500000;
    if (vector.context.flow_class == FlowClass::atomic)
      seen.header_ps = std::max(seen.header_ps, released[seen.header.flow] + 100000);
    if (dispatched >= swap_at && seen.handles.size() > 1) {
      std::swap(seen.handles[0], seen.handles[1]);
      swap_at = UINT64_MAX;
    }
    ++dispatched;
    bench.model.vector_seen(seen);
    uint64_t release_ps = seen.header_ps + 1500000;
    bench.model.release_sent(release_ps, 0, {seen.header.flow, seen.header.dest, seen.header.tag});
    if (vector.context.flow_class == FlowClass::atomic)
      released[seen.header.flow] = release_ps;
    open.erase(key);
  }

  void run(unsigned events, uint64_t seed) {
    std::mt19937_64 random(seed);
    const uint32_t flows = 32;
    for (unsigned timeout_class = 0; timeout_class < 4; ++timeout_class)
      bench.model.set_timeout(0, timeout_class, uint16_t(timeout_of(timeout_class)));
    for (uint32_t flow = 0; flow < flows; ++flow) {
      FlowContext context;
      context.flow_class = FlowClass(flow % 3);
      context.count_limit = flow % 5 == 0 ? 32 : 1 + (flow * 7) % 32;
      context.byte_limit_kib = flow % 5 == 0 ? 4 : 0;
      context.timeout_class = flow % 4;
      context.sequence = uint16_t(65500 + flow);
      contexts[flow] = context;
      sequences[flow] = context.sequence;
      bench.model.set_context(flow, encode_context(context));
    }
    for (unsigned index = 0; index < events; ++index) {
      bench.run(1 + random() % 3);
      uint32_t flow = uint32_t(random() % flows);
      unsigned dest = unsigned(random() % 4) * 4 + unsigned(random() % 2);
      uint16_t bytes = uint16_t(random() % 1500);
      uint32_t handle = bench.next_handle++;
      bench.model.event_sent(bench.now_ps() - 20000, 0, {flow, dest, bytes, handle});
      bench.model.trace_event(bench.cycle, slice_of(flow, dest), handle, 0);

      // append, then seal by count before bytes
      uint32_t key = dest << 20 | flow;
      Open& vector = open[key];
      if (vector.handles.empty()) {
        vector.sequence = sequences[flow];
        vector.context = contexts[flow];
        vector.open_tick = bench.cycle / kTickCycles;
      }
      ++sequences[flow];
      vector.handles.push_back(handle);
      vector.bytes += bytes;
      if (vector.handles.size() == vector.context.count_limit)
        dispatch(key, SealReason::count);
      else if (vector.context.byte_limit_kib && vector.bytes >= vector.context.byte_limit_kib * 1024u)
        dispatch(key, SealReason::bytes);

      // time out at the deadline, one seal per cycle
      std::vector<uint32_t> due;
      for (auto& entry : open)
        if (bench.cycle / kTickCycles >= entry.second.open_tick + timeout_of(entry.second.context.timeout_class))
          due.push_back(entry.first);
      for (uint32_t timed_out : due) {
        bench.run(1);
        bench.timeout(timed_out & kFlowMask, timed_out >> 20);
        dispatch(timed_out, SealReason::timeout);
      }
    }
  }

  Bench& bench;
  std::map<uint32_t, Open> open;
  std::map<uint32_t, FlowContext> contexts;
  std::map<uint32_t, uint16_t> sequences;
  std::map<uint32_t, uint64_t> released;
  uint64_t dispatched = 0;
  uint64_t swap_at = UINT64_MAX;
};

}  // namespace

// a destination of the flow in another slice than dest's
unsigned other_slice_dest(uint32_t flow, unsigned dest) {
  unsigned other = 0;
  while (slice_of(flow, other) == slice_of(flow, dest))
    ++other;
  return other;
}

// the n-th flow from start up that lives in the bank
uint32_t flow_in_bank(unsigned bank, uint32_t start, unsigned n) {
  uint32_t flow = start;
  for (;; ++flow)
    if (bank_of(flow) == bank && n-- == 0)
      return flow;
}

TEST(sequence_numbered_in_arrival_order) {
  // Two slices commit the events of one flow in another order than they
  // arrived, with the numbers of the arrival order in their traces.
  const uint32_t flow = 0x210;
  const unsigned near = 1, far = other_slice_dest(flow, 1);
  auto cross_commits = [&](Bench& bench, bool arrivals) {
    bench.flow(flow, FlowClass::ordered, 2, 0, 0, 40);
    std::vector<uint32_t> handles;
    for (unsigned dest : {near, far, near, far}) {
      if (arrivals) {
        handles.push_back(bench.arrive(flow, dest));
        continue;
      }
      handles.push_back(bench.next_handle++);
      bench.model.event_sent(bench.now_ps(), dest % 8, {flow, dest, 64, handles.back()});
      bench.run(4);
    }
    bench.commit(flow, far, handles[1], 41);
    bench.commit(flow, far, handles[3], 43);
    bench.commit(flow, near, handles[0], 40);
    bench.commit(flow, near, handles[2], 42);
    bench.send(flow, far, FlowClass::ordered, 41, SealReason::count, {handles[1], handles[3]});
    bench.send(flow, near, FlowClass::ordered, 40, SealReason::count, {handles[0], handles[2]});
    bench.finish();
  };
  ModelConfig config;
  config.arrivals_reported = true;
  Bench bench(config);
  cross_commits(bench, true);
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().events_arrived, 4u);

  // numbered in commit order without the arrivals, every event and both headers are wrong
  Bench committed;
  cross_commits(committed, false);
  CHECK_EQ(committed.errors(ErrorKind::sequence), 4u);
  CHECK_EQ(committed.errors(ErrorKind::field_mismatch), 2u);
}

TEST(sequence_fault_detected) {
  // a controller that repeats a number, seen in the trace and in the next header
  ModelConfig config;
  config.arrivals_reported = true;
  Bench repeat(config);
  repeat.flow(0x220, FlowClass::parallel, 1, 0, 0, 7);
  uint32_t first = repeat.arrive(0x220, 4);
  uint32_t second = repeat.arrive(0x220, 4);
  repeat.commit(0x220, 4, first, 7);
  repeat.commit(0x220, 4, second, 7);
  repeat.send(0x220, 4, FlowClass::parallel, 7, SealReason::count, {first});
  repeat.send(0x220, 4, FlowClass::parallel, 7, SealReason::count, {second});
  repeat.finish();
  CHECK_EQ(repeat.errors(ErrorKind::sequence), 1u);
  CHECK_EQ(repeat.errors(ErrorKind::field_mismatch), 1u);
  CHECK_EQ(repeat.model.summary().errors, 2u);

  // one that skips a number inside a vector, seen in the trace only
  Bench skip(config);
  skip.flow(0x220, FlowClass::parallel, 3);
  first = skip.arrive(0x220, 4);
  second = skip.arrive(0x220, 4);
  uint32_t third = skip.arrive(0x220, 4);
  skip.commit(0x220, 4, first, 0);
  skip.commit(0x220, 4, second, 2);
  skip.commit(0x220, 4, third, 3);
  skip.send(0x220, 4, FlowClass::parallel, 0, SealReason::count, {first, second, third});
  skip.finish();
  expect_only(skip, ErrorKind::sequence, 2);

  // a commit of an event that never reached its bank
  Bench unseen(config);
  unseen.flow(0x220, FlowClass::parallel, 1);
  first = unseen.event(0x220, 4);
  unseen.send(0x220, 4, FlowClass::parallel, 0, SealReason::count, {first});
  unseen.finish();
  expect_only(unseen, ErrorKind::usage, 1);
}

TEST(sequence_context_rules_at_arrival) {
  ModelConfig config;
  config.arrivals_reported = true;
  Bench bench(config);
  const uint32_t flow = 0x230;
  bench.flow(flow, FlowClass::parallel, 1, 0, 0, 5);

  // a reserved flow takes no number and reaches no slice
  bench.arrive(0xFFFFE, 2);
  uint32_t first = bench.arrive(flow, 2);

  // a host write sets the next number
  bench.flow(flow, FlowClass::parallel, 1, 0, 0, 100);
  uint32_t second = bench.arrive(flow, 2);

  // a flow disabled between the send and the arrival drops the event
  uint32_t handle = bench.next_handle++;
  bench.model.event_sent(bench.now_ps(), 2, {flow, 2, 64, handle});
  bench.flow(flow, FlowClass::disabled, 1, 0, 0, 7);
  bench.run(3);
  bench.model.event_arrived(bench.cycle, bank_of(flow), handle);
  bench.flow(flow, FlowClass::parallel, 1, 0, 0, 7);
  uint32_t third = bench.arrive(flow, 2);

  // a host write after the arrival leaves the event's context as it was read
  bench.flow(flow, FlowClass::ordered, 2, 0, 0, 8);
  bench.commit(flow, 2, first, 5);
  bench.commit(flow, 2, second, 100);
  bench.commit(flow, 2, third, 7);
  bench.send(flow, 2, FlowClass::parallel, 5, SealReason::count, {first});
  bench.send(flow, 2, FlowClass::parallel, 100, SealReason::count, {second});
  bench.send(flow, 2, FlowClass::parallel, 7, SealReason::count, {third});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().reserved_drops, 1u);
  CHECK_EQ(bench.model.summary().disabled_drops, 1u);
  CHECK_EQ(bench.model.summary().events_arrived, 5u);

  // an event at the wrong bank
  Bench wrong(config);
  wrong.flow(flow, FlowClass::parallel, 1);
  handle = wrong.next_handle++;
  wrong.model.event_sent(wrong.now_ps(), 2, {flow, 2, 64, handle});
  wrong.run(3);
  wrong.model.event_arrived(wrong.cycle, 1 - bank_of(flow), handle);
  wrong.commit(flow, 2, handle, 0);
  wrong.send(flow, 2, FlowClass::parallel, 0, SealReason::count, {handle});
  wrong.finish();
  expect_only(wrong, ErrorKind::wrong_bank, 1);
}

TEST(sequence_restart_after_core_reset) {
  // The last four arrivals of bank 0 are two of the busy flow and both of
  // the short one. The busy flow may restart at 4, 5 or 6, the short one at
  // 0, 1 or 2, and the quiet flow only at its own number.
  ModelConfig config;
  config.arrivals_reported = true;
  config.context_reset_events = 4;
  const uint32_t busy = flow_in_bank(0, 0x240, 0), brief = flow_in_bank(0, 0x240, 1),
                 quiet = flow_in_bank(0, 0x240, 2);
  auto restart = [&](uint16_t busy_at, uint16_t brief_at, uint16_t quiet_at, Bench& bench) {
    bench.flow(busy, FlowClass::parallel, 32);
    bench.flow(brief, FlowClass::parallel, 32);
    bench.flow(quiet, FlowClass::parallel, 32, 0, 0, 9);
    for (int index = 0; index < 6; ++index)
      bench.arrive(busy, 1);
    for (int index = 0; index < 2; ++index)
      bench.arrive(brief, 1);
    bench.model.core_reset(bench.cycle, bench.now_ps());
    bench.run(20);
    bench.model.core_reset_end(bench.cycle, bench.now_ps());
    FlowContext context;
    context.count_limit = 1;
    context.sequence = busy_at;
    bench.model.set_context_after_reset(busy, encode_context(context));
    context.sequence = brief_at;
    bench.model.set_context_after_reset(brief, encode_context(context));
    context.sequence = quiet_at;
    bench.model.set_context_after_reset(quiet, encode_context(context));
  };

  Bench bench(config);
  restart(5, 0, 9, bench);
  uint32_t handle = bench.arrive(busy, 1);
  bench.commit(busy, 1, handle, 5);
  bench.send(busy, 1, FlowClass::parallel, 5, SealReason::count, {handle});
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().sequences_reused_after_reset, 3u);

  // below the oldest recent arrival, or ahead of the last number
  Bench outside(config);
  restart(3, 3, 10, outside);
  outside.finish();
  expect_only(outside, ErrorKind::sequence, 3);
}

TEST(lock_table_drop_accepted) {
  // the lock table drops the first vector, the second takes the lock
  Bench bench;
  const uint32_t flow = 0x250;
  bench.flow(flow, FlowClass::atomic, 1);
  uint32_t first = bench.event(flow, 3);
  bench.lock_request(flow, 3, 17);
  bench.run(8);
  bench.model.lock_dropped(bench.cycle, slice_of(flow, 3), 17);
  uint32_t second = bench.event(flow, 3);
  bench.lock_request(flow, 3, 17);
  bench.run(100);
  SeenVector seen = bench.send(flow, 3, FlowClass::atomic, 1, SealReason::count, {second});
  bench.wait_ps(2 * kMicrosecond);
  bench.release(seen);
  bench.finish();
  expect_clean(bench);
  CHECK_EQ(bench.model.summary().vectors_dropped_lock_full, 1u);
  CHECK(bench.model.vectors().front().state == VectorState::dropped);
  CHECK_EQ(bench.model.vectors().front().handles.front(), first);

  // without a drop, the same requests expect both vectors
  Bench kept;
  kept.flow(flow, FlowClass::atomic, 1);
  first = kept.event(flow, 3);
  kept.lock_request(flow, 3, 17);
  second = kept.event(flow, 3);
  kept.lock_request(flow, 3, 18);
  kept.run(100);
  seen = kept.send(flow, 3, FlowClass::atomic, 0, SealReason::count, {first});
  kept.wait_ps(2 * kMicrosecond);
  kept.release(seen);
  kept.wait_ps(1 * kMicrosecond);
  kept.send(flow, 3, FlowClass::atomic, 1, SealReason::count, {second});
  kept.finish();
  expect_clean(kept);
  CHECK_EQ(kept.model.summary().vectors_dropped_lock_full, 0u);

  // and the second alone at the pins is an order error and a missing vector
  Bench skipped;
  skipped.flow(flow, FlowClass::atomic, 1);
  skipped.event(flow, 3);
  skipped.lock_request(flow, 3, 17);
  second = skipped.event(flow, 3);
  skipped.lock_request(flow, 3, 18);
  skipped.run(100);
  skipped.send(flow, 3, FlowClass::atomic, 1, SealReason::count, {second});
  skipped.finish();
  CHECK_EQ(skipped.errors(ErrorKind::order), 1u);
  CHECK_EQ(skipped.errors(ErrorKind::missing_vector), 1u);
}

TEST(lock_table_drop_errors_detected) {
  const uint32_t flow = 0x260;

  // a drop of a slot that the lock table took no seal for, and a seal of a flow with no sealed vector
  Bench unknown;
  unknown.flow(flow, FlowClass::atomic, 1);
  unknown.model.lock_dropped(unknown.cycle, 0, 5);
  unknown.lock_request(flow, 2, 6);
  unknown.finish();
  expect_only(unknown, ErrorKind::lock_request, 2);

  // a dropped vector at the pins
  Bench sent;
  sent.flow(flow, FlowClass::atomic, 1);
  uint32_t first = sent.event(flow, 2);
  sent.lock_request(flow, 2, 6);
  sent.model.lock_dropped(sent.cycle, slice_of(flow, 2), 6);
  sent.run(100);
  sent.send(flow, 2, FlowClass::atomic, 0, SealReason::count, {first});
  sent.finish();
  expect_only(sent, ErrorKind::unexpected_vector, 1);

  // a drop after the vector left
  Bench late;
  late.flow(flow, FlowClass::atomic, 1);
  first = late.event(flow, 2);
  late.lock_request(flow, 2, 6);
  late.run(100);
  SeenVector seen = late.send(flow, 2, FlowClass::atomic, 0, SealReason::count, {first});
  late.model.lock_dropped(late.cycle, slice_of(flow, 2), 6);
  late.release(seen);
  late.finish();
  expect_only(late, ErrorKind::lock_request, 1);
}

TEST(wait_list_seal_is_a_lock_wait) {
  const uint32_t flow = 0x290;

  // a retry to the vector's slot leaves it out of the bound
  auto late_vector = [&](Bench& bench, bool retried) {
    bench.flow(flow, FlowClass::atomic, 1);
    uint32_t handle = bench.event(flow, 4);
    bench.lock_request(flow, 4, 9);
    if (retried)
      bench.model.lock_retry(bench.cycle, slice_of(flow, 4), 9);
    bench.wait_ps(2500000);
    SeenVector seen = bench.send(flow, 4, FlowClass::atomic, 0, SealReason::count, {handle});
    bench.wait_ps(1 * kMicrosecond);
    bench.release(seen);
    bench.finish();
  };
  Bench retried;
  late_vector(retried, true);
  expect_clean(retried);
  CHECK_EQ(retried.model.summary().latency_lock_waits, 1u);
  CHECK_EQ(retried.model.summary().latency_wait_lists, 1u);
  CHECK(retried.model.vectors().front().wait_list);

  // the same vector without the retry misses the bound
  Bench direct;
  late_vector(direct, false);
  expect_only(direct, ErrorKind::latency_bound, 1);
  CHECK_EQ(direct.model.summary().latency_wait_lists, 0u);

  // a retry to a slot without a seal, and one after the vector left
  Bench unknown;
  unknown.model.lock_retry(unknown.cycle, 1, 3);
  unknown.finish();
  expect_only(unknown, ErrorKind::lock_request, 1);
  Bench left;
  left.flow(flow, FlowClass::atomic, 1);
  uint32_t handle = left.event(flow, 4);
  left.lock_request(flow, 4, 9);
  left.run(100);
  SeenVector seen = left.send(flow, 4, FlowClass::atomic, 0, SealReason::count, {handle});
  left.model.lock_retry(left.cycle, slice_of(flow, 4), 9);
  left.release(seen);
  left.finish();
  expect_only(left, ErrorKind::lock_request, 1);
}

TEST(release_dropped_keeps_lock) {
  // a release lost at a full ingress FIFO frees nothing until the watchdog retires the record
  auto holder_then_next = [](Bench& bench, uint64_t wait_ps) {
    bench.flow(0x270, FlowClass::atomic, 1);
    uint32_t first = bench.event(0x270, 0);
    uint32_t second = bench.event(0x270, 5);
    SeenVector holder = bench.send(0x270, 0, FlowClass::atomic, 0, SealReason::count, {first});
    bench.wait_ps(2 * kMicrosecond);
    bench.model.release_dropped(bench.now_ps(), 0, {holder.header.flow, holder.header.dest, holder.header.tag});
    bench.wait_ps(wait_ps);
    bench.send(0x270, 5, FlowClass::atomic, 1, SealReason::count, {second});
    bench.finish();
  };
  Bench bench;
  holder_then_next(bench, 1 * kMicrosecond);
  expect_only(bench, ErrorKind::lock, 1);
  CHECK_EQ(bench.model.summary().releases_dropped, 1u);
  CHECK_EQ(bench.model.summary().releases_matched, 0u);

  ModelConfig config;
  config.watchdog_ps = 20 * kMicrosecond;
  Bench retired(config);
  holder_then_next(retired, 20 * kMicrosecond);
  expect_clean(retired);
  CHECK_EQ(retired.model.summary().watchdog_allowances, 1u);
}

TEST(random_traffic_against_ideal_design) {
  Bench bench;
  IdealDesign design(bench);
  design.run(20000, 5);
  bench.finish();
  expect_clean(bench);
  const ModelSummary& summary = bench.model.summary();
  std::cout << "    " << bench.model.summary_line() << "\n";
  std::cout << "    seals by count " << summary.seals[0] << ", bytes " << summary.seals[1] << ", timeout "
            << summary.seals[2] << "\n";
  CHECK(summary.seals[0] > 100 && summary.seals[1] > 10 && summary.seals[2] > 100);
  CHECK_EQ(summary.vectors_dispatched, summary.vectors_sealed);
  CHECK(summary.lock_checks > 100);

  // one swapped pair of members in the same traffic is caught
  Bench faulty;
  IdealDesign broken(faulty);
  broken.swap_at = 1000;
  broken.run(20000, 5);
  faulty.finish();
  expect_only(faulty, ErrorKind::field_mismatch, 1);
}
