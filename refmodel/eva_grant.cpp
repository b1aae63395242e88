// Dispatch grant rule

#include "eva_grant.h"

#include <algorithm>
#include <cstdio>
#include <ostream>
#include <sstream>

namespace eva {

namespace {

constexpr int kDeficitLow = -35;
constexpr int kDeficitHigh = 255 * kGrantQuantum;

struct Candidate {
  unsigned queue = 0;
  unsigned dest = 0;
  unsigned slice = 0;
  uint16_t tick = 0;
  bool eligible = false;
  bool busy = false;
  bool strict = false;
  unsigned class_rank = 0;
  unsigned visit_rank = 0;
};

// the greater key wins, then the older head, then the lower destination and slice
bool beats(const Candidate& a, const Candidate& b) {
  if (a.class_rank != b.class_rank)
    return a.class_rank > b.class_rank;
  if (a.visit_rank != b.visit_rank)
    return a.visit_rank > b.visit_rank;
  bool a_older = at_least_as_old(a.tick, b.tick);
  bool b_older = at_least_as_old(b.tick, a.tick);
  if (a_older != b_older)
    return a_older;

  // ticks exactly 2^15 apart have no order
  if (!a_older)
    return false;
  if (a.dest != b.dest)
    return a.dest < b.dest;
  return a.slice < b.slice;
}

std::string state_text(const LinkDispatchState& state) {
  char text[128];
  snprintf(text, sizeof text, "p %u, D [%d %d %d %d], c %u", state.pointer, state.deficit[0], state.deficit[1],
           state.deficit[2], state.deficit[3], state.guard_count);
  return text;
}

unsigned stored_weight(const ArbiterPorts& ports, unsigned dest) {
  return ports.dispatch_weight[dest] ? ports.dispatch_weight[dest] : 1;
}

unsigned stored_guard(const ArbiterPorts& ports, unsigned link) {
  unsigned guard = ports.dispatch_guard[link] & 63;
  return guard ? guard : 1;
}

}  // namespace

void GrantModel::reset() {
  for (auto& link : links_)
    link = LinkDispatchState();
  for (auto& queue : queues_)
    queue = Pending();
  for (auto& snapshot : history_)
    snapshot.valid = false;
}

void GrantModel::error(uint64_t cycle, uint64_t ps, const std::string& message) {
  ++summary_.errors;
  if (errors_.size() < listed_error_limit)
    errors_.push_back({cycle, ps, message});
}

void GrantModel::cycle(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports) {
  check_registers(cycle, ps, ports);

  // grants before pops, because a pop of this cycle is no earlier event for the grant
  grant(cycle, ps, ports);
  pops(cycle, ps, ports);

  Snapshot& slot = history_[cycle % 8];
  slot.valid = true;
  slot.cycle = cycle;
  slot.ports = ports;
}

void GrantModel::check_registers(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports) {
  for (unsigned dest = 0; dest < 16 && !zero_weight_reported_; ++dest)
    if (ports.dispatch_weight[dest] == 0) {
      zero_weight_reported_ = true;
      error(cycle, ps, "dispatch_weight of destination " + std::to_string(dest) +
                           " is 0 at the arbiter's port, where a written 0 must arrive as 1");
    }
  for (unsigned link = 0; link < kGrantLinks && !zero_guard_reported_; ++link)
    if ((ports.dispatch_guard[link] & 63) == 0) {
      zero_guard_reported_ = true;
      error(cycle, ps, "dispatch_guard of link " + std::to_string(link) +
                           " is 0 at the arbiter's port, where a written 0 must arrive as 1");
    }
}

void GrantModel::grant(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports) {
  unsigned slices = ports.grant_valid & 0xF;
  if (!slices)
    return;
  if (slices & (slices - 1)) {
    error(cycle, ps, "grant_valid names more than one slice");
    return;
  }
  unsigned slice = unsigned(__builtin_ctz(slices));
  unsigned dest = ports.grant_dest & 15;
  unsigned link = dest / 4;
  unsigned queue = 16 * slice + dest;
  bool flush = ports.grant_flush;
  char text[256];
  if ((ports.grant_link & 3) != link) {
    snprintf(text, sizeof text, "grant_link %u with grant_dest %u", ports.grant_link & 3, dest);
    error(cycle, ps, text);
  }

  Pending& pending = queues_[queue];
  if (pending.valid && !pending.popped) {
    snprintf(text, sizeof text, "link %u: dest %u slice %u granted again before the pop of its grant in cycle %llu",
             link, dest, slice, (unsigned long long)pending.grant_cycle);
    error(cycle, ps, text);
  }

  // flush grants change no deficit, so only a grant with a record waits for the charge
  LinkDispatchState& state = links_[link];
  if (state.charge_queue >= 0 && !flush) {
    snprintf(text, sizeof text, "link %u: dest %u slice %u granted before the pop that charges the weighted grant "
             "of dest %u slice %u", link, dest, slice, unsigned(state.charge_queue % 16),
             unsigned(state.charge_queue / 16));
    error(cycle, ps, text);
  }

  const Snapshot& snapshot = history_[(cycle - kGrantSnapshotCycles) % 8];
  if (!snapshot.valid || snapshot.cycle + kGrantSnapshotCycles != cycle) {
    snprintf(text, sizeof text, "link %u: dest %u slice %u granted with no snapshot of cycle %llu", link, dest, slice,
             (unsigned long long)(cycle - kGrantSnapshotCycles));
    error(cycle, ps, text);
    pending = Pending();
    pending.valid = true;
    pending.grant_cycle = cycle;
    pending.flush = flush;
    return;
  }
  const ArbiterPorts& shot = snapshot.ports;

  // take the credit limits of the cycle before the snapshot, as the arbiter registers them first
  const Snapshot& before = history_[(cycle - kGrantSnapshotCycles - 1) % 8];
  const uint8_t* credit_limit = before.valid && before.cycle + kGrantSnapshotCycles + 1 == cycle
                                  ? before.ports.credit_limit : shot.credit_limit;
  bool up = (shot.link_up >> link) & 1;
  bool weighted_bit = (shot.dispatch_weighted >> link) & 1;
  bool weighted_mode = weighted_bit && up;
  unsigned guard = stored_guard(shot, link);
  bool guard_turn = weighted_mode && state.guard_count >= guard;

  // heads of the link at the snapshot, with their keys
  std::vector<Candidate> heads;
  bool weighted_waiting = false;
  for (unsigned position = 0; position < 4; ++position)
    for (unsigned head_slice = 0; head_slice < kGrantSlices; ++head_slice) {
      Candidate head;
      head.dest = 4 * link + position;
      head.slice = head_slice;
      head.queue = 16 * head_slice + head.dest;
      if (!((shot.head_valid >> head.queue) & 1))
        continue;
      head.tick = shot.head_tick[head.queue];
      const Pending& earlier = queues_[head.queue];
      head.busy = earlier.valid && earlier.grant_cycle < cycle &&
                  (!earlier.popped || earlier.pop_cycle + kGrantPopCycles > cycle);
      bool credit = shot.outstanding[head.dest] < credit_limit[head.dest];
      head.eligible = !head.busy && (!up || credit);
      head.strict = (shot.dispatch_strict >> head.dest) & 1;
      if (weighted_mode) {
        head.class_rank = head.strict != guard_turn ? 1 : 0;
        if (!head.strict)
          head.visit_rank = position == state.pointer && state.deficit[state.pointer] > 0
                                ? 4
                                : 3 - (position + 3 - state.pointer) % 4;
        if (head.eligible && !head.strict)
          weighted_waiting = true;
      }
      heads.push_back(head);
    }

  // the eligible head that beats every other
  const Candidate* winner = nullptr;
  bool any_eligible = false;
  for (const Candidate& head : heads) {
    if (!head.eligible)
      continue;
    any_eligible = true;
    bool best = true;
    for (const Candidate& other : heads)
      if (&other != &head && other.eligible && !beats(head, other)) {
        best = false;
        break;
      }
    if (best) {
      winner = &head;
      break;
    }
  }

  std::string rule;
  if (winner) {
    snprintf(text, sizeof text, "the rule gives dest %u slice %u", winner->dest, winner->slice);
    rule = text;
  } else if (any_eligible) {
    ++summary_.undecided;
    rule = "the granted head was not eligible";
    if (undecided_.size() < listed_error_limit) {
      std::ostringstream message;
      message << "link " << link << ": granted dest " << dest << " slice " << slice
              << ", no eligible head beats every other; eligible heads of cycle " << snapshot.cycle << ":";
      for (const Candidate& head : heads)
        if (head.eligible) {
          snprintf(text, sizeof text, " d%u/s%u tick %04x", head.dest, head.slice, head.tick);
          message << text;
        }
      undecided_.push_back({cycle, ps, message.str()});
    }
  } else {
    rule = "the rule gives no head";
  }
  bool granted_eligible = false;
  for (const Candidate& head : heads)
    granted_eligible |= head.queue == queue && head.eligible;
  bool differs = winner ? winner->dest != dest || winner->slice != slice : !granted_eligible;

  // a weighted choice never becomes a flush grant, nor a flush choice a grant with a record
  bool hold_broken = weighted_bit && flush == up;

  if (differs || hold_broken) {
    std::ostringstream message;
    message << "link " << link << ": granted dest " << dest << " slice " << slice
            << (flush ? " as a flush grant" : " with a record") << ", ";
    if (hold_broken)
      message << "but the link was " << (up ? "up" : "down") << " in the snapshot of a link in weighted mode";
    else
      message << rule;
    message << "; mode " << (weighted_mode ? "weighted" : weighted_bit ? "weighted, link down" : "oldest-first");
    if (weighted_mode)
      message << ", N " << guard << (guard_turn ? ", guard turn" : "") << ", " << state_text(state);
    message << "; heads of cycle " << snapshot.cycle << ":";
    for (const Candidate& head : heads) {
      snprintf(text, sizeof text, " d%u/s%u tick %04x", head.dest, head.slice, head.tick);
      message << text;
      if (head.busy)
        message << " busy";
      else if (!head.eligible)
        message << " no credit";
      else if (weighted_mode)
        message << " key " << head.class_rank << "/" << head.visit_rank;
    }
    error(cycle, ps, message.str());
  }

  // state updates follow the design's grant, so one difference is reported once
  bool strict_grant = !flush && weighted_mode && ((shot.dispatch_strict >> dest) & 1);
  bool weighted_grant = !flush && weighted_mode && !strict_grant;
  if (flush)
    ++summary_.flush;
  else if (!weighted_mode)
    ++summary_.oldest_first;
  if (guard_turn && !flush)
    ++summary_.guard_turns;
  if (strict_grant) {
    ++summary_.strict;
    state.guard_count = weighted_waiting ? std::min(state.guard_count + 1, kGuardCountLimit) : 0;
  }
  if (weighted_grant) {
    ++summary_.weighted;
    unsigned position = dest % 4;
    int quantum = kGrantQuantum * int(stored_weight(shot, dest));
    if (position != state.pointer) {
      state.deficit[state.pointer] = std::min(state.deficit[state.pointer], 0);
      state.deficit[position] += quantum;
      state.pointer = position;
    } else if (state.deficit[position] <= 0) {
      state.deficit[position] += quantum;
    }
    state.guard_count = 0;
    state.charge_queue = int(queue);
  }
  if (!flush)
    ++summary_.counters[4 * link + (strict_grant ? 0 : 1)];

  pending = Pending();
  pending.valid = true;
  pending.grant_cycle = cycle;
  pending.flush = flush;
  pending.strict = strict_grant;
  pending.weighted = weighted_grant;
}

void GrantModel::pops(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports) {
  char text[256];
  for (unsigned slice = 0; slice < kGrantSlices; ++slice) {
    if (!((ports.pop_valid >> slice) & 1))
      continue;
    unsigned dest = ports.pop_dest[slice] & 15;
    unsigned link = dest / 4;
    unsigned queue = 16 * slice + dest;
    bool flush = (ports.pop_flush >> slice) & 1;
    Pending& pending = queues_[queue];
    if (!pending.valid || pending.popped) {
      snprintf(text, sizeof text, "slice %u popped dest %u with no grant waiting for its pop", slice, dest);
      error(cycle, ps, text);
      continue;
    }
    pending.popped = true;
    pending.pop_cycle = cycle;
    uint64_t delay = cycle - pending.grant_cycle;
    summary_.pop_delay_min = summary_.pops ? std::min(summary_.pop_delay_min, delay) : delay;
    summary_.pop_delay_max = std::max(summary_.pop_delay_max, delay);
    ++summary_.pops;
    if (flush != pending.flush) {
      snprintf(text, sizeof text, "slice %u popped dest %u with pop_flush %u after a grant with grant_flush %u",
               slice, dest, unsigned(flush), unsigned(pending.flush));
      error(cycle, ps, text);
      continue;
    }
    if (flush)
      continue;

    // a frame of n members is n + 4 words
    unsigned words = (ports.pop_count[slice] & 63) + 4;
    summary_.counters[4 * link + (pending.strict ? 2 : 3)] += words;
    if (!pending.weighted)
      continue;
    LinkDispatchState& state = links_[link];
    if (state.charge_queue != int(queue)) {
      snprintf(text, sizeof text, "link %u: pop of the weighted grant of dest %u slice %u, which is not the link's "
               "last weighted grant", link, dest, slice);
      error(cycle, ps, text);
      continue;
    }
    state.deficit[dest % 4] -= int(words);
    state.charge_queue = -1;
    ++summary_.charges;

    // only the destination at the pointer can hold a deficit above zero
    for (unsigned position = 0; position < 4; ++position) {
      int high = position == state.pointer ? kDeficitHigh : 0;
      if (state.deficit[position] < kDeficitLow || state.deficit[position] > high) {
        snprintf(text, sizeof text, "link %u: deficit of position %u out of range after a charge of %u words, %s",
                 link, position, words, state_text(state).c_str());
        error(cycle, ps, text);
        break;
      }
    }
  }
}

void GrantModel::print_summary(std::ostream& out) const {
  out << "Grant rule summary\n";
  out << "  grants checked: oldest-first " << summary_.oldest_first << ", weighted " << summary_.weighted
      << ", strict " << summary_.strict << ", flush " << summary_.flush << "; guard turns " << summary_.guard_turns
      << ", charges " << summary_.charges << ", undecided " << summary_.undecided << "\n";
  for (unsigned link = 0; link < kGrantLinks; ++link) {
    const LinkDispatchState& state = links_[link];
    out << "  link " << link << ": strict grants " << summary_.counters[4 * link] << ", other grants "
        << summary_.counters[4 * link + 1] << ", strict words " << summary_.counters[4 * link + 2]
        << ", other words " << summary_.counters[4 * link + 3] << "; " << state_text(state) << "\n";
  }
  if (summary_.pops)
    out << "  pops: " << summary_.pops << ", pop_valid from G + " << summary_.pop_delay_min << " to G + "
        << summary_.pop_delay_max << " after the grant in cycle G\n";
  if (summary_.undecided) {
    if (undecided_reason_.empty())
      out << "  undecided grants: " << summary_.undecided << ", which the scenario does not expect\n";
    else
      out << "  undecided grants: " << summary_.undecided << ", expected by the scenario: " << undecided_reason_ << "\n";
    for (const GrantError& undecided : undecided_)
      out << "    [cycle " << undecided.cycle << "] " << undecided.message << "\n";
  }
  if (summary_.errors) {
    out << "  first " << errors_.size() << " of " << summary_.errors << " grant errors:\n";
    for (const GrantError& error : errors_)
      out << "    [cycle " << error.cycle << "] " << error.message << "\n";
  }
  out << summary_line() << "\n";
}

std::string GrantModel::summary_line() const {
  std::ostringstream line;
  line << "GRANTS result=" << (passed() ? "PASS" : "FAIL") << " errors=" << summary_.errors
       << " oldest_first=" << summary_.oldest_first << " weighted=" << summary_.weighted
       << " strict=" << summary_.strict << " flush=" << summary_.flush << " guard_turns=" << summary_.guard_turns
       << " charges=" << summary_.charges << " undecided=" << summary_.undecided;
  return line.str();
}

}  // namespace eva
