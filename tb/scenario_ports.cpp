// Port reset and lookup set scenarios

#include <algorithm>
#include <cmath>
#include <set>

#include "common.h"
#include "reset_monitor.h"
#include "scenarios.h"

namespace tb {

constexpr uint16_t kResetRegister = 0x0010;
constexpr Time kWordTime = 32 * kNs;

// Each port's reset assertion sees one planted transfer during a reset of its
// domain and must report it exactly once
static void reset_planted(Bench& bench) {
  ResetMonitor& monitor = bench.reset_monitor();
  if (!monitor.complete()) {
    bench.report().fail(bench.now(), Check::cannot_run,
                        "reset assertions cannot run, the design has no " + monitor.missing());
    return;
  }
  struct Step {
    ResetPort port;
    uint32_t bits;
    const char* domain;
  };
  const Step steps[] = {{ResetPort::ingress, 1u << 5, "ingress link 5"},
                        {ResetPort::egress, 1u << 8, "left transmit side"},
                        {ResetPort::sram, 1u << 10, "SRAM PHY A"},
                        {ResetPort::host, 1u << 16, "core"}};
  for (const Step& step : steps) {
    uint64_t before = monitor.violations(step.port);
    uint64_t checks_before = monitor.checks(step.port);
    monitor.plant(step.port);
    host_write(bench, kResetRegister, step.bits);
    if (!bench.run_while_not([&]() { return !monitor.plant_pending(step.port); }, bench.now() + 10 * kUs, 10 * kNs))
      bench.report().fail(bench.now(), Check::reset_assertion,
                          format("the %s port saw no check during the %s reset", to_string(step.port),
                                 step.domain));
    bench.run_until(bench.now() + 1 * kUs);
    uint64_t caught = monitor.violations(step.port) - before;
    printf("    %s reset: %llu %s port checks in reset, planted transfer reported %llu time%s\n", step.domain,
           (unsigned long long)(monitor.checks(step.port) - checks_before), to_string(step.port),
           (unsigned long long)caught, caught == 1 ? "" : "s");
    if (caught != 1)
      bench.report().fail(bench.now(), Check::reset_assertion,
                          format("the %s port assertion reported %llu violations for one planted transfer",
                                 to_string(step.port), (unsigned long long)caught));
  }

  // take back the planted violations
  uint64_t expected = bench.report().withdraw("(planted)");
  if (expected != 4)
    bench.report().fail(bench.now(), Check::reset_assertion,
                        format("%llu planted violations reported, 4 expected", (unsigned long long)expected));
}

// A transmit reset placed at each core cycle around the end of a frame's last
// word. A frame cut at the pins must be retired at once as a flushed frame, and a
// frame that arrived whole must not be reported as flushed.
static void reset_tx_last_word(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const unsigned dest = 1;
  const unsigned members = 32;
  Probe rst_tx = bench.design("rst_tx");
  Probe egress_up = bench.design("egress_up");
  if (!rst_tx.valid() || !egress_up.valid()) {
    bench.report().fail(bench.now(), Check::cannot_run, "no rst_tx or egress_up signal in the design");
    return;
  }
  uint32_t flow = flow_in_bank(bench, 0);
  board.define_flow(flow, make_context(eva::FlowClass::parallel, members));

  // a faster host clock leaves room to place the reset after the header is seen
  bench.qspi().set_half_period(34 * kNs);
  auto request_reset = [&bench]() {
    bench.qspi().start_next_at_once();
    bench.qspi().write(kResetRegister, 1u << 8);
  };
  auto link_back = [&]() {
    return bench.run_while_not(
        [&]() { return !(rst_tx.read() & 1) && (egress_up.read() & 1) && bench.egress(0).link_up(); },
        bench.now() + 40 * kUs, 100 * kNs);
  };

  // measure the reset latency once
  Time start = bench.now() + 100 * kNs;
  bench.at(start, request_reset);
  if (!bench.run_while_not([&]() { return rst_tx.read() & 1; }, start + 5 * kUs, 1 * kNs)) {
    bench.report().fail(bench.now(), Check::reset, "rst_tx of the left side never asserted");
    return;
  }
  Time latency = bench.now() - start;
  printf("    rst_tx rises %.1f ns after the start of the RESET write\n", double(latency) / kNs);
  if (!link_back()) {
    bench.report().fail(bench.now(), Check::link, "egress link 0 did not come back after the measuring reset");
    return;
  }
  bench.run_until(bench.now() + 2 * kUs);

  // catch the header at the receiver
  bool armed = false;
  Time header = -1;
  bench.egress(0).on_word = [&](uint32_t word, Time word_start) {
    if (armed && header < 0 && word >> 24 == 0xD5 && ((word >> 20) & 15) == 1 && ((word >> 16) & 15) == dest)
      header = word_start;
  };

  Time earliest = INT64_MAX;
  Time latest = INT64_MIN;
  unsigned cut_frames = 0;
  unsigned whole_frames = 0;
  std::set<int64_t> cycles;
  // The reset lands up to a few nanoseconds after its aim, so the sweep starts 16 ns ahead of the
  // two words before the frame end that it must cover.
  for (Time offset = -80 * kNs; offset <= 36 * kNs; offset += 4 * kNs) {
    uint32_t live_before = 0;
    host_read(bench, uint16_t(0x00C0 + 4 * dest), live_before);
    live_before &= 0xFFF;
    uint64_t flushed_before = occurrences(bench, 108);
    uint64_t watchdog_before = occurrences(bench, 106);
    uint64_t truncated_before = board.truncated();
    size_t vectors_before = board.vectors().size();
    header = -1;
    armed = true;
    for (unsigned member = 0; member < members; ++member)
      board.send_event(1 + member % 7, flow, dest, 64);
    if (!bench.run_while_not([&]() { return header >= 0; }, bench.now() + 20 * kUs, 4 * kNs)) {
      bench.report().fail(bench.now(), Check::reset, "the vector's header never appeared on egress link 0");
      break;
    }
    armed = false;

    // place the reset
    Time frame_end = header + Time(4 + members) * kWordTime;
    Time write_at = frame_end + offset - latency;
    if (write_at <= bench.now()) {
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("the reset for offset %+.0f ns cannot be placed in time",
                                 double(offset) / kNs));
      break;
    }
    bench.at(write_at, request_reset);
    if (!bench.run_while_not([&]() { return rst_tx.read() & 1; }, write_at + 3 * kUs, 1 * kNs)) {
      bench.report().fail(bench.now(), Check::reset, "rst_tx of the left side never asserted");
      break;
    }
    Time actual = bench.now() - frame_end;
    if (!link_back()) {
      bench.report().fail(bench.now(), Check::link, "egress link 0 did not come back after a reset");
      break;
    }
    bench.run_until(bench.now() + 3 * kUs);

    // check the record
    uint32_t live = 0;
    host_read(bench, uint16_t(0x00C0 + 4 * dest), live);
    live &= 0xFFF;
    bool whole = board.vectors().size() > vectors_before;
    bool cut = board.truncated() > truncated_before;
    uint64_t flushed = occurrences(bench, 108) - flushed_before;
    uint64_t retired = occurrences(bench, 106) - watchdog_before;
    printf("    reset %+6.1f ns from the frame end: frame %s at the far end, %llu flushed, %u outstanding after %u\n",
           double(actual) / kNs, whole ? "whole" : cut ? "cut" : "missing", (unsigned long long)flushed, live,
           live_before);
    earliest = std::min(earliest, actual);
    latest = std::max(latest, actual);
    cycles.insert(int64_t(std::floor(double(actual) / double(bench.core_period()))));
    whole_frames += whole;
    cut_frames += cut;
    if (whole && flushed)
      bench.report().fail(bench.now(), Check::reset,
                          format("a frame that arrived whole was reported flushed, reset %+.1f ns from "
                                 "its end", double(actual) / kNs));
    if (cut && flushed != 1)
      bench.report().fail(bench.now(), Check::reset,
                          format("a frame cut at the pins by a reset %+.1f ns from its end was reported "
                                 "sent, so its record waits for the watchdog", double(actual) / kNs));
    if (!whole && !cut)
      bench.report().fail(bench.now(), Check::reset, "the vector's frame never ended at the far end");
    if (live > live_before || retired != 0)
      bench.report().fail(bench.now(), Check::counter,
                          format("destination %u has %u outstanding records after %u and %llu watchdog "
                                 "retirements after a reset %+.1f ns from the frame end", dest, live,
                                 live_before, (unsigned long long)retired, double(actual) / kNs));
  }
  bench.egress(0).on_word = nullptr;
  bench.qspi().set_half_period(40 * kNs);

  // check the coverage of the sweep
  printf("    resets from %+.1f to %+.1f ns around the frame end over %zu core cycles, %u frames cut, %u whole\n",
         double(earliest) / kNs, double(latest) / kNs, cycles.size(), cut_frames, whole_frames);
  if (earliest > -2 * kWordTime || latest < kWordTime / 2 || cycles.size() < 6)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the resets did not cover the cycles around the frame's last word");
  if (cut_frames == 0 || whole_frames == 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the resets did not both cut a frame and leave one whole");
  drain(bench, 3 * kUs, bench.now() + 20 * kUs);
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Both lookup sets of one key in one slice filled, so that a further key of the
// same two sets finds no way and is dropped and counted
static void lookup_set_full(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const unsigned slice = 2;
  const unsigned ways = 8;

  // search the keys
  std::vector<std::pair<uint32_t, unsigned>> keys;
  unsigned target_0 = 0;
  unsigned target_1 = 0;
  for (unsigned attempt = 0; attempt < 64 && keys.size() < ways + 1; ++attempt) {
    keys.clear();
    target_0 = unsigned(bench.random()() % 512);
    target_1 = unsigned(bench.random()() % 512);
    for (uint32_t key = 0; key < (1u << 24) && keys.size() < ways + 1; ++key) {
      uint32_t flow = key & 0xFFFFF;
      unsigned dest = key >> 20;
      if (eva::slice_of(flow, dest) != slice || eva::lookup_set(0, flow, dest) != target_0 ||
          eva::lookup_set(1, flow, dest) != target_1 || eva::reserved_flow(flow) || flow < 16 || board.flow(flow))
        continue;
      bool flow_used = false;
      for (const auto& chosen : keys)
        flow_used = flow_used || chosen.first == flow;
      if (!flow_used)
        keys.push_back({flow, dest});
    }
  }
  if (keys.size() < ways + 1) {
    bench.report().fail(bench.now(), Check::case_not_reached, "no nine keys share both lookup sets in one slice");
    return;
  }
  printf("    slice %u, set %u of table 0 and set %u of table 1:", slice, target_0, target_1);
  for (const auto& key : keys)
    printf(" %05x/%u", key.first, key.second);
  printf("\n");
  for (const auto& key : keys)
    board.define_flow(key.first, make_context(eva::FlowClass::parallel, 2, 0, 3));

  // fill both sets
  uint64_t lookup_full_before = occurrences(bench, 70 + 8 * slice + 2);
  uint64_t other_full_before = occurrences(bench, 70 + 2, 8, 4) - lookup_full_before;
  std::vector<uint32_t> handles;
  for (const auto& key : keys) {
    handles.push_back(board.send_event(0, key.first, key.second, 64));
    bench.run_until(bench.now() + 300 * kNs);
  }
  bench.run_until(bench.now() + 3 * kUs);
  uint64_t lookup_full = occurrences(bench, 70 + 8 * slice + 2) - lookup_full_before;
  auto dropped = board.dropped().find(handles.back());
  unsigned code = dropped == board.dropped().end() ? 0 : dropped->second;
  printf("    ninth key: drop code %u, lookup full counted %llu\n", code, (unsigned long long)lookup_full);
  if (code != 3 || lookup_full != 1)
    bench.report().fail(bench.now(), Check::drop,
                        format("the ninth key of a full set pair was %s (drop code %u), lookup full "
                               "counted %llu times", code ? "dropped" : "not dropped", code,
                               (unsigned long long)lookup_full));
  for (size_t index = 0; index + 1 < handles.size(); ++index)
    if (board.dropped().count(handles[index]))
      bench.report().fail(bench.now(), Check::drop,
                          format("key %zu was dropped with code %u while its sets had a free way", index,
                                 board.dropped().at(handles[index])));

  // free the ways and retry
  for (size_t index = 0; index + 1 < keys.size(); ++index) {
    board.send_event(0, keys[index].first, keys[index].second, 64);
    bench.run_until(bench.now() + 300 * kNs);
  }
  bench.run_until(bench.now() + 3 * kUs);
  board.send_event(0, keys.back().first, keys.back().second, 64);
  bench.run_until(bench.now() + 300 * kNs);
  board.send_event(0, keys.back().first, keys.back().second, 64);
  drain(bench, 3 * kUs, bench.now() + 30 * kUs);
  if (occurrences(bench, 70 + 8 * slice + 2) - lookup_full_before != 1)
    bench.report().fail(bench.now(), Check::drop, "the ninth key was dropped again after the ways were freed");
  if (occurrences(bench, 70 + 2, 8, 4) - occurrences(bench, 70 + 8 * slice + 2) != other_full_before)
    bench.report().fail(bench.now(), Check::counter, "another slice counted a lookup full drop");
  unsigned undelivered = 0;
  for (const SentEvent& event : board.undelivered(bench.now()))
    undelivered += event.event.handle != handles.back();
  if (undelivered)
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%u events other than the dropped one not delivered", undelivered));
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration reset_planted_registration("reset_planted", "ci", 300, true, reset_planted);
static Registration reset_tx_last_word_registration("reset_tx_last_word", "ci", 600, true, reset_tx_last_word);
static Registration lookup_set_full_registration("lookup_set_full", "ci", 300, true, lookup_set_full);

}  // namespace tb
