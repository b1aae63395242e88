// Grant rule tests

#include <string>

#include "../eva_grant.h"
#include "unit_test.h"

using namespace eva;

namespace {

// Drives the arbiter's ports one core cycle at a time
class Arbiter {
 public:
  Arbiter() {
    ports.link_up = 0xF;
    for (unsigned dest = 0; dest < 16; ++dest)
      ports.credit_limit[dest] = 16;
  }

  void head(unsigned dest, unsigned slice, uint16_t tick) {
    ports.head_valid |= uint64_t(1) << (16 * slice + dest);
    ports.head_tick[16 * slice + dest] = tick;
  }

  void no_head(unsigned dest, unsigned slice) { ports.head_valid &= ~(uint64_t(1) << (16 * slice + dest)); }

  void step(unsigned cycles = 1) {
    for (unsigned count = 0; count < cycles; ++count) {
      model.cycle(now, now * 10667, ports);
      ports.grant_valid = 0;
      ports.grant_flush = false;
      ports.pop_valid = 0;
      ports.pop_flush = 0;
      ++now;
    }
  }

  void grant(unsigned dest, unsigned slice, bool flush = false) {
    ports.grant_valid = 1u << slice;
    ports.grant_dest = dest;
    ports.grant_link = dest / 4;
    ports.grant_flush = flush;
    step();
  }

  void pop(unsigned dest, unsigned slice, unsigned members, bool flush = false) {
    ports.pop_valid |= 1u << slice;
    ports.pop_dest[slice] = uint8_t(dest);
    ports.pop_count[slice] = uint8_t(members);
    if (flush)
      ports.pop_flush |= 1u << slice;
    no_head(dest, slice);
    step();
  }

  // a grant after the snapshot, its pop ten cycles later with the head gone, and the queue free again
  void send(unsigned dest, unsigned slice, unsigned members, bool flush = false) {
    step(5);
    grant(dest, slice, flush);
    step(9);
    pop(dest, slice, members, flush);
    step(6);
  }

  void weighted(unsigned link, bool on = true) {
    ports.dispatch_weighted = on ? ports.dispatch_weighted | 1u << link : ports.dispatch_weighted & ~(1u << link);
  }

  void strict(unsigned dest, bool on = true) {
    ports.dispatch_strict = on ? ports.dispatch_strict | 1u << dest : ports.dispatch_strict & ~(1u << dest);
  }

  uint64_t errors() const { return model.summary().errors; }

  bool first_error_has(const std::string& text) const {
    return !model.listed_errors().empty() && model.listed_errors().front().message.find(text) != std::string::npos;
  }

  const LinkDispatchState& link(unsigned index) const { return model.state(index); }

  GrantModel model;
  ArbiterPorts ports;
  uint64_t now = 100;
};

}  // namespace

TEST(grant_oldest_first_ties) {
  // equal ticks go to the lower destination, then the lower slice
  Arbiter arbiter;
  arbiter.head(1, 0, 5);
  arbiter.head(0, 2, 5);
  arbiter.head(0, 1, 5);
  arbiter.head(2, 0, 7);
  arbiter.send(0, 1, 4);
  arbiter.send(0, 2, 4);
  arbiter.send(1, 0, 4);
  arbiter.send(2, 0, 4);
  CHECK_EQ(arbiter.errors(), 0u);
  CHECK_EQ(arbiter.model.summary().oldest_first, 4u);

  // the tie rule swapped
  Arbiter swapped;
  swapped.head(0, 1, 5);
  swapped.head(0, 2, 5);
  swapped.send(0, 2, 4);
  CHECK_EQ(swapped.errors(), 1u);
  CHECK(swapped.first_error_has("the rule gives dest 0 slice 1"));
  CHECK(swapped.first_error_has("d0/s1 tick 0005"));
}

TEST(grant_ticks_compared_across_the_wrap) {
  // 0xFFF0 joined 32 ticks before 0x0010
  Arbiter arbiter;
  arbiter.head(4, 0, 0x0010);
  arbiter.head(5, 3, 0xFFF0);
  arbiter.send(5, 3, 1);
  arbiter.send(4, 0, 1);
  CHECK_EQ(arbiter.errors(), 0u);

  // heads exactly 2^15 ticks apart have no order, so the grant is counted as undecided
  Arbiter apart;
  apart.head(4, 0, 0x0000);
  apart.head(5, 0, 0x8000);
  apart.send(5, 0, 1);
  CHECK_EQ(apart.errors(), 0u);
  CHECK_EQ(apart.model.summary().undecided, 1u);
  CHECK(apart.model.undecided_failed());
  CHECK(!apart.model.passed());
  CHECK(apart.model.summary_line().find("GRANTS result=FAIL errors=0") == 0);
  CHECK(apart.model.summary_line().find("undecided=1") != std::string::npos);
  CHECK_EQ(apart.model.listed_undecided().size(), size_t(1));
  CHECK(apart.model.listed_undecided().front().message.find("d4/s0 tick 0000 d5/s0 tick 8000") != std::string::npos);

  // a scenario that expects them passes, and keeps the count
  apart.model.expect_undecided("heads joined 2^15 ticks apart on purpose");
  CHECK(apart.model.passed());
  CHECK(apart.model.summary_line().find("undecided=1") != std::string::npos);
}

TEST(grant_pop_delay) {
  // a grant in cycle G whose pop_valid comes in G + 10
  Arbiter arbiter;
  arbiter.head(0, 0, 1);
  arbiter.send(0, 0, 4);
  arbiter.head(1, 1, 2);
  arbiter.step(5);
  arbiter.grant(1, 1);
  arbiter.step(11);
  arbiter.pop(1, 1, 4);
  CHECK_EQ(arbiter.errors(), 0u);
  CHECK_EQ(arbiter.model.summary().pops, 2u);
  CHECK_EQ(arbiter.model.summary().pop_delay_min, 10u);
  CHECK_EQ(arbiter.model.summary().pop_delay_max, 12u);
}

TEST(grant_eligibility_at_the_snapshot) {
  // a queue whose pop came in cycle G - 5 is still left out, one in G - 6 is eligible
  for (unsigned wait = 4; wait <= 5; ++wait) {
    Arbiter arbiter;
    arbiter.head(0, 0, 1);
    arbiter.head(1, 0, 3);
    arbiter.step(5);
    arbiter.grant(0, 0);
    arbiter.step(9);

    // the queue shows its next vector with the pop
    arbiter.ports.pop_valid = 1;
    arbiter.ports.pop_dest[0] = 0;
    arbiter.ports.pop_count[0] = 2;
    arbiter.head(0, 0, 2);
    arbiter.step();
    arbiter.step(wait);
    arbiter.grant(1, 0);
    CHECK_EQ(arbiter.errors(), wait == 4 ? 0u : 1u);
    if (wait == 5)
      CHECK(arbiter.first_error_has("the rule gives dest 0 slice 0"));
  }

  // a destination at its credit limit is left out while its link is up
  Arbiter credit;
  credit.ports.outstanding[8] = 16;
  credit.head(8, 0, 1);
  credit.head(9, 0, 2);
  credit.send(9, 0, 3);
  CHECK_EQ(credit.errors(), 0u);
  credit.head(10, 0, 3);
  credit.send(8, 0, 3);
  CHECK_EQ(credit.errors(), 1u);
  CHECK(credit.first_error_has("d8/s0 tick 0001 no credit"));

  // and taken whatever its credit while the link is down
  Arbiter down;
  down.ports.outstanding[8] = 16;
  down.ports.link_up = 0xB;
  down.head(8, 0, 1);
  down.head(9, 0, 2);
  down.send(8, 0, 3, true);
  CHECK_EQ(down.errors(), 0u);
  CHECK_EQ(down.model.summary().flush, 1u);
}

TEST(grant_weighted_pointer_moves) {
  Arbiter arbiter;
  arbiter.weighted(0);
  arbiter.ports.dispatch_weight[1] = 2;
  arbiter.head(0, 0, 9);
  arbiter.head(1, 0, 1);

  // the round from the reset pointer starts at position 0, although position 1 is older
  arbiter.send(0, 0, 32);
  CHECK_EQ(arbiter.link(0).pointer, 0u);
  CHECK_EQ(arbiter.link(0).deficit[0], 0);

  // a deficit of 0 passes the round on, and position 1 gains twice the quantum
  arbiter.head(0, 0, 10);
  arbiter.send(1, 0, 8);
  CHECK_EQ(arbiter.link(0).pointer, 1u);
  CHECK_EQ(arbiter.link(0).deficit[0], 0);
  CHECK_EQ(arbiter.link(0).deficit[1], 72 - 12);
  CHECK_EQ(arbiter.errors(), 0u);
  CHECK_EQ(arbiter.model.summary().weighted, 2u);
  CHECK_EQ(arbiter.model.summary().charges, 2u);
}

TEST(grant_deficit_keeps_the_link) {
  // position 0 keeps the link while D[p] > 0, ahead of an older head at position 1
  Arbiter arbiter;
  arbiter.weighted(0);
  arbiter.head(0, 0, 5);
  arbiter.head(1, 1, 1);
  arbiter.send(0, 0, 1);
  CHECK_EQ(arbiter.link(0).deficit[0], 31);
  arbiter.head(0, 0, 6);
  arbiter.send(0, 0, 32);
  CHECK_EQ(arbiter.link(0).deficit[0], -5);
  CHECK_EQ(arbiter.errors(), 0u);

  // granting position 1 while D[0] > 0 is a difference
  Arbiter wrong;
  wrong.weighted(0);
  wrong.head(0, 0, 5);
  wrong.head(1, 1, 1);
  wrong.send(0, 0, 1);
  wrong.head(0, 0, 6);
  wrong.send(1, 1, 4);
  CHECK_EQ(wrong.errors(), 1u);
  CHECK(wrong.first_error_has("the rule gives dest 0 slice 0"));
  CHECK(wrong.first_error_has("p 0, D [31 0 0 0], c 0"));
  CHECK(wrong.first_error_has("d0/s0 tick 0006 key 0/4"));
  CHECK(wrong.first_error_has("d1/s1 tick 0001 key 0/3"));
}

TEST(grant_debt_kept_and_quantum_at_the_visit) {
  // position 0 keeps the link while its deficit is above zero and carries the debt of the last frame
  Arbiter arbiter;
  arbiter.weighted(1);
  arbiter.head(4, 0, 1);
  arbiter.send(4, 0, 1);
  CHECK_EQ(arbiter.link(1).deficit[0], 31);
  arbiter.head(4, 0, 2);
  arbiter.send(4, 0, 32);
  CHECK_EQ(arbiter.link(1).deficit[0], -5);

  // the round comes back to position 0 alone, which gains its quantum on top of the debt
  arbiter.head(4, 0, 3);
  arbiter.send(4, 0, 32);
  CHECK_EQ(arbiter.link(1).deficit[0], -5);
  CHECK_EQ(arbiter.link(1).pointer, 0u);

  // leaving position 0 keeps its debt, and position 2 gains a quantum
  arbiter.head(6, 2, 4);
  arbiter.send(6, 2, 2);
  CHECK_EQ(arbiter.link(1).deficit[0], -5);
  CHECK_EQ(arbiter.link(1).deficit[2], 30);
  CHECK_EQ(arbiter.link(1).pointer, 2u);

  // position 2 has no head, so the round passes to position 0, and the 30 words are given up
  arbiter.head(4, 0, 5);
  arbiter.send(4, 0, 2);
  CHECK_EQ(arbiter.link(1).deficit[2], 0);
  CHECK_EQ(arbiter.link(1).deficit[0], -5 + 36 - 6);
  CHECK_EQ(arbiter.link(1).pointer, 0u);
  CHECK_EQ(arbiter.errors(), 0u);
}

TEST(grant_deficit_given_up_when_the_pointer_leaves) {
  Arbiter arbiter;
  arbiter.weighted(0);
  arbiter.head(0, 0, 1);
  arbiter.send(0, 0, 2);
  CHECK_EQ(arbiter.link(0).deficit[0], 30);

  // position 0 has no head, so the round moves to position 3
  arbiter.head(3, 1, 2);
  arbiter.send(3, 1, 2);
  CHECK_EQ(arbiter.link(0).deficit[0], 0);
  CHECK_EQ(arbiter.link(0).deficit[3], 30);
  CHECK_EQ(arbiter.link(0).pointer, 3u);
  CHECK_EQ(arbiter.errors(), 0u);
}

TEST(grant_guard_turn_after_n_strict_grants) {
  Arbiter arbiter;
  arbiter.weighted(2);
  arbiter.strict(8);
  arbiter.ports.dispatch_guard[2] = 2;
  arbiter.head(9, 0, 1);

  // two strict grants with a weighted head waiting
  arbiter.head(8, 1, 2);
  arbiter.send(8, 1, 4);
  CHECK_EQ(arbiter.link(2).guard_count, 1u);
  arbiter.head(8, 1, 3);
  arbiter.send(8, 1, 4);
  CHECK_EQ(arbiter.link(2).guard_count, 2u);

  // the guard turn goes to the weighted head
  arbiter.head(8, 1, 4);
  arbiter.send(9, 0, 4);
  CHECK_EQ(arbiter.link(2).guard_count, 0u);
  CHECK_EQ(arbiter.model.summary().guard_turns, 1u);

  // a strict grant with no weighted head waiting clears the count
  arbiter.send(8, 1, 4);
  CHECK_EQ(arbiter.link(2).guard_count, 0u);
  CHECK_EQ(arbiter.errors(), 0u);
  CHECK_EQ(arbiter.model.summary().strict, 3u);

  // strict heads still win outside guard turns, and the counters take strict and other grants apart
  CHECK_EQ(arbiter.model.counter(110 + 8), 3u);
  CHECK_EQ(arbiter.model.counter(110 + 9), 1u);
  CHECK_EQ(arbiter.model.counter(110 + 10), 24u);
  CHECK_EQ(arbiter.model.counter(110 + 11), 8u);

  // a strict grant in the guard turn is a difference
  Arbiter wrong;
  wrong.weighted(2);
  wrong.strict(8);
  wrong.ports.dispatch_guard[2] = 1;
  wrong.head(9, 0, 1);
  wrong.head(8, 1, 2);
  wrong.send(8, 1, 4);
  wrong.head(8, 1, 3);
  wrong.send(8, 1, 4);
  CHECK_EQ(wrong.errors(), 1u);
  CHECK(wrong.first_error_has("N 1, guard turn"));
  CHECK(wrong.first_error_has("d8/s1 tick 0003 key 0/0"));
  CHECK(wrong.first_error_has("d9/s0 tick 0001 key 1/2"));
}

TEST(grant_flush_grants_change_nothing) {
  Arbiter arbiter;
  arbiter.weighted(3);
  arbiter.head(13, 0, 1);
  arbiter.send(13, 0, 2);
  LinkDispatchState before = arbiter.link(3);
  CHECK_EQ(before.deficit[1], 30);

  // the link goes down, and the oldest head goes first whatever its key
  arbiter.ports.link_up = 0x7;
  arbiter.ports.outstanding[12] = 16;
  arbiter.head(12, 1, 5);
  arbiter.head(13, 0, 6);
  arbiter.send(12, 1, 2, true);
  arbiter.send(13, 0, 2, true);
  CHECK_EQ(arbiter.errors(), 0u);
  CHECK_EQ(arbiter.model.summary().flush, 2u);
  CHECK_EQ(arbiter.link(3).pointer, before.pointer);
  CHECK_EQ(arbiter.link(3).deficit[1], before.deficit[1]);
  CHECK_EQ(arbiter.link(3).deficit[0], before.deficit[0]);
  CHECK_EQ(arbiter.model.counter(110 + 13), 1u);
  CHECK_EQ(arbiter.model.counter(110 + 15), 6u);

  // a weighted grant whose pop comes while the link is down is still charged, and flush grants
  // may go before that pop
  Arbiter pending;
  pending.weighted(3);
  pending.head(13, 0, 1);
  pending.head(14, 2, 2);
  pending.step(5);
  pending.grant(13, 0);
  pending.ports.link_up = 0x7;
  pending.step(5);
  pending.grant(14, 2, true);
  pending.step(3);
  pending.pop(13, 0, 3);
  CHECK_EQ(pending.link(3).deficit[1], 36 - 7);
  CHECK_EQ(pending.link(3).pointer, 1u);
  CHECK_EQ(pending.errors(), 0u);
}

TEST(grant_holds_of_weighted_mode) {
  // a flush grant chosen while the link was up
  Arbiter up;
  up.weighted(0);
  up.head(0, 0, 1);
  up.step(5);
  up.ports.link_up = 0xE;
  up.grant(0, 0, true);
  CHECK_EQ(up.errors(), 1u);
  CHECK(up.first_error_has("but the link was up in the snapshot"));

  // in oldest-first mode a winner may still leave as a flush grant
  Arbiter oldest;
  oldest.head(0, 0, 1);
  oldest.step(5);
  oldest.ports.link_up = 0xE;
  oldest.grant(0, 0, true);
  CHECK_EQ(oldest.errors(), 0u);

  // a grant of the link before the pop that charges its last weighted grant
  Arbiter charge;
  charge.weighted(0);
  charge.head(0, 0, 1);
  charge.head(1, 0, 2);
  charge.step(5);
  charge.grant(0, 0);
  charge.step(4);
  charge.grant(1, 0);
  CHECK(charge.errors() >= 1u);
  CHECK(charge.first_error_has("granted before the pop that charges the weighted grant of dest 0 slice 0"));
}

TEST(grant_mode_change_keeps_state) {
  Arbiter arbiter;
  arbiter.weighted(0);
  arbiter.head(2, 0, 1);
  arbiter.send(2, 0, 4);
  CHECK_EQ(arbiter.link(0).pointer, 2u);
  CHECK_EQ(arbiter.link(0).deficit[2], 28);

  // oldest-first grants leave the state alone
  arbiter.weighted(0, false);
  arbiter.head(0, 0, 2);
  arbiter.head(2, 0, 3);
  arbiter.send(0, 0, 4);
  arbiter.send(2, 0, 4);
  CHECK_EQ(arbiter.link(0).pointer, 2u);
  CHECK_EQ(arbiter.link(0).deficit[2], 28);
  CHECK_EQ(arbiter.model.summary().oldest_first, 2u);

  // back in weighted mode position 2 keeps the link with its deficit, ahead of the older head
  arbiter.weighted(0);
  arbiter.head(0, 0, 4);
  arbiter.head(2, 0, 5);
  arbiter.send(2, 0, 4);
  CHECK_EQ(arbiter.link(0).deficit[2], 20);
  CHECK_EQ(arbiter.errors(), 0u);
}

TEST(grant_mode_and_registers_of_the_snapshot) {
  // a mode written four cycles before the grant is not yet in its snapshot
  Arbiter arbiter;
  arbiter.head(0, 0, 2);
  arbiter.head(3, 0, 1);
  arbiter.step(1);
  arbiter.weighted(0);
  arbiter.step(4);
  arbiter.grant(3, 0);
  CHECK_EQ(arbiter.errors(), 0u);
  CHECK_EQ(arbiter.model.summary().oldest_first, 1u);

  // a strict bit in the snapshot makes a strict grant
  Arbiter strict;
  strict.weighted(0);
  strict.strict(1);
  strict.head(0, 0, 1);
  strict.head(1, 0, 2);
  strict.step(5);
  strict.strict(1, false);
  strict.grant(1, 0);
  CHECK_EQ(strict.errors(), 0u);
  CHECK_EQ(strict.model.summary().strict, 1u);
}

TEST(grant_weight_zero_acts_as_one) {
  Arbiter arbiter;
  arbiter.weighted(0);
  arbiter.ports.dispatch_weight[1] = 0;
  arbiter.head(1, 0, 1);
  arbiter.send(1, 0, 2);
  CHECK_EQ(arbiter.link(0).deficit[1], 36 - 6);

  // the port must never show 0, so it is reported once
  CHECK_EQ(arbiter.errors(), 1u);
  CHECK(arbiter.first_error_has("dispatch_weight of destination 1 is 0"));

  Arbiter guard;
  guard.ports.dispatch_guard[2] = 0;
  guard.step(3);
  CHECK_EQ(guard.errors(), 1u);
  CHECK(guard.first_error_has("dispatch_guard of link 2 is 0"));
}

TEST(grant_pops_and_reset) {
  // a pop with no grant waiting, and a pop whose flush bit differs from its grant
  Arbiter arbiter;
  arbiter.pop(3, 1, 4);
  CHECK_EQ(arbiter.errors(), 1u);
  arbiter.head(3, 1, 1);
  arbiter.send(3, 1, 4, false);
  arbiter.head(3, 1, 2);
  arbiter.step(5);
  arbiter.grant(3, 1);
  arbiter.step(9);
  arbiter.pop(3, 1, 4, true);
  CHECK_EQ(arbiter.errors(), 2u);

  // a core reset returns the reset state and forgets the grant in flight
  Arbiter reset;
  reset.weighted(0);
  reset.head(1, 0, 1);
  reset.send(1, 0, 2);
  reset.head(1, 0, 2);
  reset.step(5);
  reset.grant(1, 0);
  reset.model.reset();
  CHECK_EQ(reset.link(0).pointer, 3u);
  CHECK_EQ(reset.link(0).deficit[1], 0);
  CHECK_EQ(reset.link(0).charge_queue, -1);
  reset.ports.head_valid = 0;
  reset.step(10);
  reset.head(0, 0, 3);
  reset.send(0, 0, 2);
  CHECK_EQ(reset.errors(), 0u);
}
