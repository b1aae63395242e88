// Link fault scenarios at the frame end and the clock-seen bit

#include <algorithm>
#include <cmath>
#include <set>
#include <string>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

constexpr uint16_t kResetRegister = 0x0010;
constexpr Time kWord = 32 * kNs;
constexpr unsigned kLongMembers = 32;

// the first header word of a vector for the destination
static bool header_word(uint32_t word, unsigned dest) {
  return word >> 24 == 0xD5 && ((word >> 20) & 15) == 1 && ((word >> 16) & 15) == dest;
}

static const SeenVector* vector_with(const Scoreboard& board, uint32_t handle) {
  for (const SeenVector& vector : board.vectors())
    if (std::find(vector.frame.handles.begin(), vector.frame.handles.end(), handle) != vector.frame.handles.end())
      return &vector;
  return nullptr;
}

static bool delivered(const Scoreboard& board, uint32_t handle) {
  const SentEvent* sent = board.sent_event(handle);
  return sent && sent->delivered;
}

// Host counters of egress link 0 and the unmatched releases, read as a set
struct LinkCounters {
  uint32_t sent = 0;
  uint32_t discarded = 0;
  uint32_t unmatched = 0;
  bool read(Bench& bench) {
    return read_counter(bench, 48, sent) && read_counter(bench, 49, discarded) && read_counter(bench, 105, unmatched);
  }
};

enum class FrameEndFault { ready_fall, tx_reset };

// One atomic flow F of count limit 1 sends V0 to destination 0 and V1 to a destination of another link in every
// round, and the workers answer 2.5 us after a vector arrives. Egress link 0 fails at a swept point around the
// end of V0's CRC word, either by tx_ready falling for 1.5 us or by a reset of the left transmit side. A transmit
// reset stops link 1 too, so V1 then goes to destination 8 on the right side. V0 cannot be seen in time for the
// host write of the reset, so in those rounds a 32-member frame of a parallel flow goes first on link 0 and V0
// follows it back to back, at a time known from that frame's header.
static void frame_end_rounds(Bench& bench, FrameEndFault fault) {
  Scoreboard& board = bench.scoreboard();
  Report& report = bench.report();
  bool reset_rounds = fault == FrameEndFault::tx_reset;
  const unsigned second_dest = reset_rounds ? 8 : 4;
  const unsigned event_link = 5;
  Probe egress_up = bench.design("egress_up");
  Probe rst_tx = bench.design("rst_tx");
  if (!egress_up.valid() || !rst_tx.valid()) {
    report.fail(bench.now(), Check::cannot_run, "no egress_up or rst_tx signal in the design");
    return;
  }

  // flows, timeouts off, workers after 2.5 us
  uint32_t flow = flow_in_bank(bench, 0);
  board.define_flow(flow, make_context(eva::FlowClass::atomic, 1));
  uint32_t long_flow = flow_in_bank(bench, 0);
  board.define_flow(long_flow, make_context(eva::FlowClass::parallel, kLongMembers));
  for (unsigned timeout_class = 0; timeout_class < 4; ++timeout_class)
    set_timeout_register(bench, timeout_class, 0);
  board.worker().delay = 2500 * kNs;

  auto link_back = [&]() {
    return bench.run_while_not([&]() { return !(rst_tx.read() & 1) && (egress_up.read() & 1) &&
                                              bench.egress(0).link_up(); },
                               bench.now() + 40 * kUs, 100 * kNs);
  };

  // measure the host write to rst_tx once
  // A faster host clock leaves room to place the reset after the long frame's header is seen.
  Time reset_latency = 0;
  auto request_reset = [&bench]() {
    bench.qspi().start_next_at_once();
    bench.qspi().write(kResetRegister, 1u << 8);
  };
  if (reset_rounds) {
    bench.qspi().set_half_period(34 * kNs);
    Time start = bench.now() + 100 * kNs;
    bench.at(start, request_reset);
    if (!bench.run_while_not([&]() { return rst_tx.read() & 1; }, start + 5 * kUs, 1 * kNs)) {
      report.fail(bench.now(), Check::reset, "rst_tx of the left side never asserted");
      return;
    }
    reset_latency = bench.now() - start;
    printf("    rst_tx rises %.1f ns after the start of the RESET write\n", double(reset_latency) / kNs);
    if (!link_back()) {
      report.fail(bench.now(), Check::link, "egress link 0 did not come back after the measuring reset");
      return;
    }
    bench.run_until(bench.now() + 2 * kUs);
  }

  // catch the headers at the far end of link 0
  bool armed = false;
  Time long_header = -1;
  Time first_header = -1;
  Time aim = 0;
  Time ready_fall = -1;
  bool late = false;
  bench.egress(0).on_word = [&](uint32_t word, Time start) {
    if (!armed)
      return;
    if (header_word(word, 1) && long_header < 0 && reset_rounds) {
      long_header = start;
      Time write_at = start + Time(kLongMembers + 4) * kWord + 5 * kWord + aim - reset_latency;
      if (write_at <= bench.now())
        late = true;
      else
        bench.at(write_at, request_reset);
    }
    if (header_word(word, 0) && first_header < 0) {
      first_header = start;
      if (!reset_rounds) {
        ready_fall = start + 5 * kWord + aim;
        bench.at(ready_fall, [&bench]() {
          bench.egress(0).set_ready(false);
          bench.top().tx_ready = CData(bench.top().tx_ready & ~1u);
        });
        bench.at(ready_fall + 1500 * kNs, [&bench]() {
          bench.egress(0).set_ready(true);
          if (bench.egress(0).aligned())
            bench.top().tx_ready = CData(bench.top().tx_ready | 1u);
        });
      }
    }
  };

  LinkCounters before;
  before.read(bench);
  Occurrences total(bench, {48, 49, 50, 105, 106, 107, 108});
  std::vector<uint32_t> cut_handles;
  unsigned whole_rounds = 0;
  unsigned cut_rounds = 0;
  Time earliest = INT64_MAX;
  Time latest = INT64_MIN;
  const char* cause = reset_rounds ? "reset" : "fall";

  for (aim = -124 * kNs; aim <= 28 * kNs; aim += 4 * kNs) {
    Occurrences round(bench, {48, 49, 50, 105, 106, 107, 108});
    long_header = -1;
    first_header = -1;
    ready_fall = -1;
    late = false;

    // send the long frame first in the reset rounds
    std::vector<uint32_t> long_handles;
    if (reset_rounds) {
      for (unsigned member = 0; member < kLongMembers; ++member)
        long_handles.push_back(board.send_event(member % 8, long_flow, 1, 64));
      bench.run_while_not([&]() {
        for (uint32_t handle : long_handles)
          if (!board.sent_event(handle) || board.sent_event(handle)->sent == 0)
            return false;
        return true;
      }, bench.now() + 5 * kUs, 10 * kNs);
      bench.run_until(bench.now() + 400 * kNs);
    }

    // V0 then V1 of the atomic flow from one link
    armed = true;
    uint32_t first = board.send_event(event_link, flow, 0, 64);
    uint32_t second = board.send_event(event_link, flow, second_dest, 64);
    if (!bench.run_while_not([&]() { return first_header >= 0 || late; }, bench.now() + 20 * kUs, 4 * kNs)) {
      report.fail(bench.now(), Check::vector_missing, format("V0 never appeared on egress link 0 in the round aimed at %+.0f ns",
                                      double(aim) / kNs));
      break;
    }
    if (late) {
      report.fail(bench.now(), Check::case_not_reached, format("the reset aimed at %+.0f ns from the frame end cannot be placed in time",
                                      double(aim) / kNs));
      break;
    }

    // measure the fault against V0's frame end
    Time frame_end = first_header + 5 * kWord;
    Time fault_time = ready_fall;
    if (reset_rounds) {
      if (!bench.run_while_not([&]() { return rst_tx.read() & 1; }, bench.now() + 3 * kUs, 1 * kNs)) {
        report.fail(bench.now(), Check::reset, "rst_tx of the left side never asserted");
        break;
      }
      fault_time = bench.now();
    } else {
      bench.run_until(ready_fall + 1500 * kNs);
    }
    armed = false;
    Time offset = fault_time - frame_end;
    earliest = std::min(earliest, offset);
    latest = std::max(latest, offset);
    if (!link_back()) {
      report.fail(bench.now(), Check::link, format("egress link 0 did not come back after the %s at %+.1f ns", cause,
                                      double(offset) / kNs));
      break;
    }

    // wait for V1 and its release
    bool finished = bench.run_while_not([&]() {
      const SeenVector* vector = vector_with(board, second);
      return vector && vector->release_sent >= 0;
    }, bench.now() + 30 * kUs, 100 * kNs);
    bench.run_until(bench.now() + 1 * kUs);
    if (!finished)
      report.fail(bench.now(), Check::vector_missing, format("V1 or its release missing 30 us after the %s at %+.1f ns", cause,
                                      double(offset) / kNs));

    // sent or discarded, once
    bool whole = delivered(board, first);
    bool long_whole = true;
    for (uint32_t handle : long_handles)
      long_whole = long_whole && delivered(board, handle);
    unsigned expected_sent = unsigned(whole) + unsigned(reset_rounds && long_whole);
    unsigned expected_discarded = unsigned(!whole) + unsigned(reset_rounds && !long_whole);
    LinkCounters after;
    after.read(bench);
    uint32_t sent = after.sent - before.sent;
    uint32_t discarded = after.discarded - before.discarded;
    uint32_t unmatched = after.unmatched - before.unmatched;
    before = after;
    whole ? ++whole_rounds : ++cut_rounds;
    if (!whole)
      cut_handles.push_back(first);
    const SeenVector* first_vector = vector_with(board, first);
    const SeenVector* second_vector = vector_with(board, second);
    Time second_header = second_vector ? Time(second_vector->frame.header_ps) * kPs : -1;
    std::string second_text = second_vector ? format("V1 header %+.3f us after V0's",
                                                     double(second_header - first_header) / kUs) : "V1 not seen";
    printf("    %s %+6.1f ns from V0's frame end: V0 %s at the far end, COUNTER[48] +%u, COUNTER[49] +%u, %s\n", cause,
           double(offset) / kNs, whole ? "whole" : "cut", sent, discarded, second_text.c_str());
    if (sent != expected_sent || discarded != expected_discarded)
      report.fail(bench.now(), Check::counter, format("%s %+.1f ns from the frame end: V0 %s at the far end, COUNTER[48] advanced by "
                                      "%u and COUNTER[49] by %u, expected %u and %u", cause, double(offset) / kNs,
                                      whole ? "whole" : "cut", sent, discarded, expected_sent, expected_discarded));
    if (round.since(48) != expected_sent || round.since(49) != expected_discarded)
      report.fail(bench.now(), Check::counter, format("%s %+.1f ns from the frame end: V0 %s, %llu sent and %llu discarded signalled",
                                      cause, double(offset) / kNs, whole ? "whole" : "cut",
                                      (unsigned long long)round.since(48), (unsigned long long)round.since(49)));
    if (round.since(108) != expected_discarded || round.since(107) != 0 || round.since(50) != 1)
      report.fail(bench.now(), Check::counter, format("%s %+.1f ns from the frame end: %llu granted and %llu queued vectors flushed, "
                                      "%llu drops of link 0", cause, double(offset) / kNs,
                                      (unsigned long long)round.since(108), (unsigned long long)round.since(107),
                                      (unsigned long long)round.since(50)));

    // the lock stays with a whole V0 until its release
    if (whole && first_vector && second_vector && (first_vector->release_sent < 0 || second_header < first_vector->release_sent))
      report.fail(second_header, Check::lock, format("%s %+.1f ns from the frame end: V0 arrived whole, and V1 started leaving "
                                        "%.3f us after V0's header, before V0's release was sent (%.3f us)", cause,
                                        double(offset) / kNs, double(second_header - first_header) / kUs,
                                        first_vector->release_sent < 0
                                            ? -1.0 : double(first_vector->release_sent - first_header) / kUs));

    // every release matches
    if (unmatched != 0 || round.since(105) != 0)
      report.fail(bench.now(), Check::counter, format("%s %+.1f ns from the frame end: COUNTER[105] advanced by %u, %llu unmatched "
                                      "releases signalled", cause, double(offset) / kNs, unmatched,
                                      (unsigned long long)round.since(105)));
    if (round.since(106) != 0)
      report.fail(bench.now(), Check::counter, format("%s %+.1f ns from the frame end: %llu watchdog retirements", cause,
                                      double(offset) / kNs, (unsigned long long)round.since(106)));
    if (!finished)
      break;
  }
  bench.egress(0).on_word = nullptr;
  bench.qspi().set_half_period(40 * kNs);

  // the sweep covers the last word and the tail
  printf("    %ss from %+.1f to %+.1f ns around V0's frame end, %u frames whole, %u cut\n", cause,
         double(earliest) / kNs, double(latest) / kNs, whole_rounds, cut_rounds);
  if (earliest > -96 * kNs || latest < 16 * kNs)
    report.fail(bench.now(), Check::case_not_reached, format("the %ss did not cover 96 ns before to 16 ns after the frame end", cause));
  if (whole_rounds == 0 || cut_rounds == 0)
    report.fail(bench.now(), Check::case_not_reached, format("the %ss did not both cut V0 and leave it whole", cause));
  printf("    over the rounds: %llu sent, %llu discarded, %llu unmatched releases, %llu watchdog retirements\n",
         (unsigned long long)total.since(48), (unsigned long long)total.since(49),
         (unsigned long long)total.since(105), (unsigned long long)total.since(106));

  // only the cut V0s are lost
  drain(bench, 3 * kUs, bench.now() + 20 * kUs);
  std::set<uint32_t> allowed(cut_handles.begin(), cut_handles.end());
  unsigned other = 0;
  for (const SentEvent& event : board.undelivered(bench.now()))
    if (!allowed.count(event.event.handle) && other++ < 5)
      report.fail(bench.now(), Check::not_delivered, format("event %08x of flow %05x dest %u lost, which is no cut V0", event.event.handle,
                                      event.event.flow, event.event.dest));
  board.print_summary(stdout);
  check_clean_links(bench);
}

static void frame_end_ready(Bench& bench) { frame_end_rounds(bench, FrameEndFault::ready_fall); }
static void frame_end_reset(Bench& bench) { frame_end_rounds(bench, FrameEndFault::tx_reset); }

// A read of INGRESS_STATUS with the time of its read request. The request follows the sixth rising QSPI clock
// edge, which samples the last address nibble, by a few core cycles, so the edge bounds it from below.
struct StatusRead {
  uint32_t value = 0;
  Time request = 0;
};

static StatusRead read_status(Bench& bench, unsigned link, Time half_period) {
  StatusRead read;
  Time select = bench.now() + half_period;
  host_read(bench, uint16_t(0x0200 + 4 * link), read.value);
  read.request = select + 11 * half_period;
  return read;
}

static bool clock_seen(uint32_t status) { return (status >> 7) & 1; }

// every link but one reads the bit set
static void check_running_links(Bench& bench, unsigned stopped, Time half_period, const char* when) {
  for (unsigned link = 0; link < 8; ++link) {
    if (link == stopped)
      continue;
    StatusRead read = read_status(bench, link, half_period);
    if (!clock_seen(read.value))
      bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x %s: bit 7 clear on a link whose clock runs",
                                              link, read.value, when));
  }
}

// Board reset with the forwarded clock of link 3 held low from power-up
static void clock_seen_power_up(Bench& bench) {
  const unsigned link = 3;
  const Time half_period = 40 * kNs;
  SramModel::Config bank_b;
  bank_b.read_delay_ps = 9400;
  bank_b.hold_ps = 7700;
  bench.sram(1).configure(bank_b);
  randomize_links(bench, 100, 0);
  bench.ingress(link).stop_clock(0, INT64_MAX);
  Time release = 1 * kUs;
  power_up(bench, release);

  // read 20 us after the reset, three times, and the running links twice
  bench.run_until(release + 20 * kUs);
  printf("    reading INGRESS_STATUS 20 us after the board reset\n");
  for (unsigned pass = 0; pass < 3; ++pass) {
    StatusRead read = read_status(bench, link, half_period);
    printf("    INGRESS_STATUS[%u] %08x, request at %.3f us\n", link, read.value, double(read.request) / kUs);
    if (clock_seen(read.value))
      bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x: bit 7 set with rx_clk[%u] low since "
                                              "power-up", link, read.value, link));
  }
  for (unsigned pass = 0; pass < 2; ++pass)
    check_running_links(bench, link, half_period, "after the board reset");
  check_clean_links(bench);
}

// Link 3 carries traffic, then its forwarded clock stops for 16 us
static void clock_seen_stop(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const unsigned link = 3;
  const Time half_period = 40 * kNs;
  const Time window = 64 * bench.core_period();
  const Time margin = 8 * bench.core_period();
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 8; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 7) & 15;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 4));
    flows.push_back(spec);
  }
  board.worker().avoid_link = int(link);

  // traffic on every link
  Time start = bench.now();
  Traffic others(bench, flows, {0, 1, 2, 4, 5, 6, 7}, 0.3);
  Traffic own(bench, flows, {link}, 0.3);
  others.start(start, start + 1000 * kUs);
  own.start(start, start + 1000 * kUs);

  // every link reads the bit set while up
  check_running_links(bench, 8, half_period, "with every link up");
  for (unsigned pass = 0; pass < 2; ++pass) {
    StatusRead read = read_status(bench, link, half_period);
    if (!clock_seen(read.value))
      bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x: bit 7 clear while the link is up", link,
                                              read.value));
  }

  // link 3 stops sending events 2 us before its clock stops
  Time stop = bench.now() + 3 * kUs;
  Time resume = stop + 16 * kUs;
  own.extend(stop - 2 * kUs);
  others.extend(resume + 10 * kUs);
  bench.ingress(link).stop_clock(stop, resume);

  // two reads at the start of the stop, then reads with a running link read between them
  bench.run_until(stop - 200 * kNs - half_period);
  printf("    rx_clk[%u] stops at %.3f us for %.1f us\n", link, double(stop) / kUs, double(resume - stop) / kUs);
  const unsigned running[] = {0, 1, 2, 4, 5, 6, 7};
  unsigned stopped_reads = 0;
  unsigned running_reads = 0;
  auto before_resume = [&]() { return bench.now() + 12 * half_period + 5 * bench.core_period() < resume; };
  while (before_resume()) {
    StatusRead read = read_status(bench, link, half_period);
    printf("    INGRESS_STATUS[%u] %08x, request %+.3f us into the stop\n", link, read.value,
           double(read.request - stop) / kUs);
    if (read.request + 5 * bench.core_period() + margin < stop + window && !clock_seen(read.value))
      bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x: bit 7 clear %.3f us into the stop, within "
                                              "64 core cycles of the last clock", link, read.value,
                                              double(read.request - stop) / kUs));
    if (read.request >= stop + window + margin) {
      ++stopped_reads;
      if (clock_seen(read.value))
        bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x: bit 7 set %.3f us into the stop of rx_clk",
                                                link, read.value, double(read.request - stop) / kUs));
    }
    if (stopped_reads == 0)
      continue;
    if (!before_resume())
      break;
    unsigned other = running[running_reads++ % 7];
    StatusRead other_read = read_status(bench, other, half_period);
    if (!clock_seen(other_read.value))
      bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x: bit 7 clear on a running link while rx_clk[%u] "
                                              "is stopped", other, other_read.value, link));
  }
  printf("    %u reads of link 3 after the first 64 core cycles of the stop, %u of running links\n", stopped_reads,
         running_reads);
  if (stopped_reads < 3)
    bench.report().fail(bench.now(), Check::case_not_reached, format("only %u reads fell into the stop after 64 core cycles", stopped_reads));

  // the clock returns
  bench.run_until(resume + window);
  for (unsigned pass = 0; pass < 3; ++pass) {
    StatusRead read = read_status(bench, link, half_period);
    printf("    INGRESS_STATUS[%u] %08x, request %+.3f us after the clock returned\n", link, read.value,
           double(read.request - resume) / kUs);
    if (!clock_seen(read.value))
      bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x: bit 7 clear %.3f us after rx_clk returned",
                                              link, read.value, double(read.request - resume) / kUs));
  }
  check_running_links(bench, link, half_period, "after rx_clk[3] returned");

  // the link retrains and still reads the bit set
  if (!bench.run_while_not([&]() { return board.ingress_up(link); }, bench.now() + 1400 * kUs, 1 * kUs))
    bench.report().fail(bench.now(), Check::link, "link 3 did not retrain after its clock returned");
  printf("    link 3 up again %.1f us after the clock returned\n", double(bench.now() - resume) / kUs);
  StatusRead read = read_status(bench, link, half_period);
  if (!clock_seen(read.value))
    bench.report().fail(bench.now(), Check::register_value, format("INGRESS_STATUS[%u] %08x: bit 7 clear after the link retrained", link,
                                            read.value));
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration frame_end_ready_registration("frame_end_ready", "ci", 300, true, frame_end_ready);
static Registration frame_end_reset_registration("frame_end_reset", "ci", 300, true, frame_end_reset);
static Registration clock_seen_power_up_registration("clock_seen_power_up", "ci", 120, false, clock_seen_power_up);
static Registration clock_seen_stop_registration("clock_seen_stop", "ci", 300, true, clock_seen_stop);

}  // namespace tb
