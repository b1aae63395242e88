// Host context access scenario

#include "common.h"
#include "scenarios.h"

namespace tb {

namespace {

constexpr uint16_t kContextFlow = 0x0100;
constexpr uint16_t kContextData = 0x0104;
constexpr uint16_t kContextCommand = 0x0108;
constexpr uint16_t kContextStatus = 0x010C;
constexpr uint16_t kContextRead = 0x0110;
constexpr uint16_t kContextReadCheck = 0x0114;
constexpr uint16_t kIrqStatus = 0x0014;
constexpr uint16_t kDispatchClass = 0x0300;
constexpr uint16_t kDispatchMode = 0x0340;
constexpr uint32_t kClassReset = 0x00000001;
constexpr uint32_t kModeReset = 0x00001000;

// SRAM requests to one word of one bank
struct WordRequests {
  unsigned reads = 0;
  unsigned writes = 0;
};

void watch_word(Bench& bench, unsigned bank, uint32_t address, WordRequests& requests) {
  bench.sram(bank).on_request = [address, &requests](Time time, bool write, uint32_t requested) {
    (void)time;
    if (requested == address)
      ++(write ? requests.writes : requests.reads);
  };
}

// poll CONTEXT_STATUS until the access is done
bool wait_not_busy(Bench& bench, uint32_t& status, Time limit) {
  Time end = bench.now() + limit;
  while (bench.now() < end) {
    if (!host_read(bench, kContextStatus, status))
      return false;
    if (!(status & 1))
      return true;
  }
  bench.report().fail(bench.now(), Check::register_value,
                      format("context access still busy after %.1f us", double(limit) / kUs));
  return false;
}

bool context_command(Bench& bench, uint32_t flow, uint32_t data, unsigned command, uint32_t& status,
                     Time limit = 20 * kUs) {
  return host_write(bench, kContextFlow, flow) && host_write(bench, kContextData, data) &&
         host_write(bench, kContextCommand, command) && wait_not_busy(bench, status, limit);
}

// write a word, read it back, and count the SRAM requests of each access
void write_and_read(Bench& bench, uint32_t flow, const eva::FlowContext& context) {
  unsigned bank = eva::bank_of(flow);
  uint32_t address = eva::context_address(flow);
  uint64_t word = eva::encode_context(context);
  WordRequests requests;
  watch_word(bench, bank, address, requests);

  uint32_t status = 0;
  if (context_command(bench, flow, uint32_t(word), 2, status) && (status & 2))
    bench.report().fail(bench.now(), Check::register_value,
                        format("write of flow %05x refused, CONTEXT_STATUS %x", flow, status));
  bench.run_until(bench.now() + 1 * kUs);
  uint64_t stored = bench.sram(bank).read_word(address);
  printf("    flow %05x in bank %c: %u SRAM write, word %09llx\n", flow, 'A' + bank, requests.writes,
         (unsigned long long)stored);
  if (requests.writes != 1 || requests.reads != 0)
    bench.report().fail(bench.now(), Check::register_value,
                        format("host write of flow %05x made %u SRAM writes and %u reads, expected one write",
                               flow, requests.writes, requests.reads));
  if (stored != word)
    bench.report().fail(bench.now(), Check::register_value,
                        format("flow %05x holds %09llx after the host wrote %09llx", flow,
                               (unsigned long long)stored, (unsigned long long)word));

  requests = WordRequests();
  uint32_t read = 0;
  uint32_t check = 0;
  if (context_command(bench, flow, 0, 1, status) && host_read(bench, kContextRead, read) &&
      host_read(bench, kContextReadCheck, check)) {
    uint64_t seen = uint64_t(check & 15) << 32 | read;
    if (seen != word)
      bench.report().fail(bench.now(), Check::register_value,
                          format("host read of flow %05x returned %09llx, expected %09llx", flow,
                                 (unsigned long long)seen, (unsigned long long)word));
  }
  bench.run_until(bench.now() + 1 * kUs);
  if (requests.reads != 1 || requests.writes != 0)
    bench.report().fail(bench.now(), Check::register_value,
                        format("host read of flow %05x made %u SRAM reads and %u writes, expected one read",
                               flow, requests.reads, requests.writes));
  bench.sram(bank).on_request = nullptr;
}

// read a register and compare it with the value expected
void expect_register(Bench& bench, uint16_t address, uint32_t expected, const char* what) {
  uint32_t value = 0;
  if (host_read(bench, address, value) && value != expected)
    bench.report().fail(bench.now(), Check::register_value,
                        format("%s at %04x reads %08x, expected %08x", what, address, value, expected));
}

// Dispatch registers of page 0x03: reset values, write and read back, a weight or guard of 0 stored as 1, unused
// bits and words. Every register is put back to its reset value at the end, before any traffic.
void dispatch_registers(Bench& bench) {
  for (unsigned dest = 0; dest < 16; ++dest)
    expect_register(bench, uint16_t(kDispatchClass + 4 * dest), kClassReset, "DISPATCH_CLASS after reset");
  for (unsigned link = 0; link < 4; ++link)
    expect_register(bench, uint16_t(kDispatchMode + 4 * link), kModeReset, "DISPATCH_MODE after reset");

  // write every register with unused bits set, destinations 3 and 4 and links 1 and 2 with a field of 0
  uint32_t classes[16];
  uint32_t modes[4];
  for (unsigned dest = 0; dest < 16; ++dest) {
    uint32_t weight = dest == 3 || dest == 4 ? 0 : (37 * dest + 11) & 0xFF;
    uint32_t strict = dest % 3 == 0 ? 1 : 0;
    host_write(bench, uint16_t(kDispatchClass + 4 * dest), 0xA5A5FE00 | strict << 8 | weight);
    classes[dest] = strict << 8 | (weight ? weight : 1);
  }
  const uint32_t guards[4] = {63, 0, 0, 5};
  for (unsigned link = 0; link < 4; ++link) {
    uint32_t weighted = link & 1;
    host_write(bench, uint16_t(kDispatchMode + 4 * link), 0x5A5AC0FE | guards[link] << 8 | weighted);
    modes[link] = (guards[link] ? guards[link] : 1) << 8 | weighted;
  }

  // unused words of the page take no write and alias no register
  host_write(bench, 0x0350, 0xFFFFFFFF);
  host_write(bench, 0x03FC, 0xFFFFFFFF);
  for (unsigned dest = 0; dest < 16; ++dest)
    expect_register(bench, uint16_t(kDispatchClass + 4 * dest), classes[dest], "DISPATCH_CLASS written");
  for (unsigned link = 0; link < 4; ++link)
    expect_register(bench, uint16_t(kDispatchMode + 4 * link), modes[link], "DISPATCH_MODE written");
  expect_register(bench, 0x0350, 0, "unused word of page 0x03");
  expect_register(bench, 0x03FC, 0, "unused word of page 0x03");
  printf("    DISPATCH_CLASS and DISPATCH_MODE: reset values, write and read back, weight of 0 at destinations 3 and 4 "
         "and guard of 0 at links 1 and 2 read as 1\n");

  // put back the reset values
  for (unsigned dest = 0; dest < 16; ++dest)
    host_write(bench, uint16_t(kDispatchClass + 4 * dest), kClassReset);
  for (unsigned link = 0; link < 4; ++link)
    host_write(bench, uint16_t(kDispatchMode + 4 * link), kModeReset);
  expect_register(bench, kDispatchClass + 4 * 15, kClassReset, "DISPATCH_CLASS put back");
  expect_register(bench, kDispatchMode + 4 * 3, kModeReset, "DISPATCH_MODE put back");
}

// Counters 110 to 125 before any grant, and the addresses above the last counter, which read as zero. Run after
// traffic, so that an address that aliased a lower counter would read its count.
void counters_above_last(Bench& bench, bool before_traffic) {
  if (before_traffic) {
    for (unsigned index = 110; index < 126; ++index)
      expect_register(bench, uint16_t(0x1000 + 4 * index), 0, "per-class counter before any grant");
    return;
  }
  const uint16_t addresses[] = {0x11F8, 0x11FC, 0x1200, 0x1218, 0x1400, 0x1800, 0x1FFC};
  for (uint16_t address : addresses)
    expect_register(bench, address, 0, "address above the last counter");
  printf("    COUNTER[110] to COUNTER[125] read zero before any grant, 0x11F8 to 0x1FFC (7 addresses) read zero\n");
}

}  // namespace

// Context reads and writes through the host registers, in both banks and across a PHY reset, and the dispatch
// registers and counter addresses of the second release
static void host_context(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  uint32_t value = 0;
  dispatch_registers(bench);
  counters_above_last(bench, true);
  host_write(bench, kIrqStatus, 0x1F);

  // write and read back a word in each bank
  uint32_t flows[2] = {flow_in_bank(bench, 0), flow_in_bank(bench, 1)};
  eva::FlowContext context = make_context(eva::FlowClass::parallel, 2, 0, 3);
  context.sequence = 0x0100;
  for (uint32_t flow : flows)
    write_and_read(bench, flow, context);
  if (host_read(bench, kIrqStatus, value) && !(value & 16))
    bench.report().fail(bench.now(), Check::register_value,
                        format("IRQ_STATUS %x, context access done not set", value));

  // a reserved flow completes at once with no SRAM access and reads zero
  uint32_t reserved = eva::kCalibrationAddress << 1;
  WordRequests requests;
  watch_word(bench, eva::bank_of(reserved), eva::kCalibrationAddress, requests);
  uint32_t status = 0;
  if (context_command(bench, reserved, 0, 1, status) && host_read(bench, kContextRead, value) && value != 0)
    bench.report().fail(bench.now(), Check::register_value, format("read of the reserved flow returned %08x", value));
  bench.sram(eva::bank_of(reserved)).on_request = nullptr;
  if (requests.reads || requests.writes)
    bench.report().fail(bench.now(), Check::register_value,
                        format("reserved flow access made %u reads and %u writes", requests.reads,
                               requests.writes));

  // command 0 is refused, and the next command clears the refusal
  host_write(bench, kContextCommand, 0);
  if (host_read(bench, kContextStatus, status) && status != 2)
    bench.report().fail(bench.now(), Check::register_value,
                        format("CONTEXT_STATUS %x after command 0, expected 2", status));

  // the written contexts drive the slices
  for (uint32_t flow : flows)
    board.define_flow(flow, context);
  Time sent = bench.now();
  for (unsigned index = 0; index < 8; ++index)
    board.send_event(index, flows[index & 1], 3 + (index & 1), 64);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  check_all_delivered(bench, sent + 1 * kUs);

  // a write requested during calibration is held and executed once when the bank is back
  Probe bank_ready = bench.design("bank_ready");
  if (!bank_ready.valid()) {
    bench.report().fail(bench.now(), Check::cannot_run, "no bank_ready signal in the design");
    return;
  }
  uint32_t flow = flow_in_bank(bench, 0);
  eva::FlowContext held = make_context(eva::FlowClass::ordered, 4, 0, 2);
  held.sequence = 0x0200;
  uint64_t word = eva::encode_context(held);
  requests = WordRequests();
  watch_word(bench, 0, eva::context_address(flow), requests);
  host_write(bench, 0x0010, 1u << 10);
  host_write(bench, kContextFlow, flow);
  host_write(bench, kContextData, uint32_t(word));
  host_write(bench, kContextCommand, 2);
  if (bank_ready.read() & 1)
    bench.report().fail(bench.now(), Check::register_value, "bank A was ready again before the held write was issued");
  if (host_read(bench, kContextStatus, status) && !(status & 1))
    bench.report().fail(bench.now(), Check::register_value,
                        format("CONTEXT_STATUS %x during calibration, expected busy", status));

  // registers written while the write is held are taken for the next command, and a command is refused
  uint32_t later_flow = flow_in_bank(bench, 1);
  eva::FlowContext later = make_context(eva::FlowClass::parallel, 6, 0, 1);
  later.sequence = 0x0300;
  uint64_t later_word = eva::encode_context(later);
  uint64_t later_before = bench.sram(1).read_word(eva::context_address(later_flow));
  WordRequests later_requests;
  watch_word(bench, 1, eva::context_address(later_flow), later_requests);
  host_write(bench, kContextFlow, later_flow);
  host_write(bench, kContextData, uint32_t(later_word));
  host_write(bench, kContextCommand, 1);
  uint32_t flow_seen = 0;
  uint32_t data_seen = 0;
  if (host_read(bench, kContextStatus, status) && status != 3)
    bench.report().fail(bench.now(), Check::register_value,
                        format("CONTEXT_STATUS %x after a command during the held write, expected 3", status));
  if (host_read(bench, kContextFlow, flow_seen) && host_read(bench, kContextData, data_seen) &&
      (flow_seen != later_flow || data_seen != uint32_t(later_word)))
    bench.report().fail(bench.now(), Check::register_value,
                        format("CONTEXT_FLOW %05x and CONTEXT_DATA %08x during the held write, written %05x and %08x",
                               flow_seen, data_seen, later_flow, uint32_t(later_word)));
  if (host_read(bench, kContextStatus, status) && !(status & 1))
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the held write ended before the registers were read back, so the scenario no longer writes "
                        "them during a busy access");
  printf("    held write of flow %05x: CONTEXT_FLOW %05x and CONTEXT_DATA %08x written while busy, CONTEXT_STATUS %x\n",
         flow, later_flow, uint32_t(later_word), status);

  // the held write keeps the flow, data and command it was acknowledged with
  if (wait_not_busy(bench, status, 200 * kUs)) {
    bench.run_until(bench.now() + 1 * kUs);
    printf("    held write of flow %05x: %u SRAM write after the PHY reset, flow %05x %u reads and %u writes, CONTEXT_STATUS %x\n",
           flow, requests.writes, later_flow, later_requests.reads, later_requests.writes, status);
    if (status != 2)
      bench.report().fail(bench.now(), Check::register_value,
                          format("CONTEXT_STATUS %x after the held write, expected 2 (refusal kept)", status));
    if (requests.writes != 1 || requests.reads != 0)
      bench.report().fail(bench.now(), Check::register_value,
                          format("held write made %u SRAM writes and %u reads, expected one write",
                                 requests.writes, requests.reads));
    if (bench.sram(0).read_word(eva::context_address(flow)) != word)
      bench.report().fail(bench.now(), Check::register_value,
                          format("flow %05x does not hold the word written during calibration", flow));
    if (later_requests.reads || later_requests.writes ||
        bench.sram(1).read_word(eva::context_address(later_flow)) != later_before)
      bench.report().fail(bench.now(), Check::register_value,
                          format("flow %05x was accessed by the held write", later_flow));
  }

  // the next command takes the registers as written during the held write
  later_requests = WordRequests();
  uint32_t read = 0;
  uint32_t check = 0;
  if (host_write(bench, kContextCommand, 2) && wait_not_busy(bench, status, 20 * kUs) &&
      host_write(bench, kContextCommand, 1) && wait_not_busy(bench, status, 20 * kUs) &&
      host_read(bench, kContextRead, read) && host_read(bench, kContextReadCheck, check)) {
    bench.run_until(bench.now() + 1 * kUs);
    uint64_t stored = bench.sram(1).read_word(eva::context_address(later_flow));
    uint64_t seen = uint64_t(check & 15) << 32 | read;
    printf("    next commands on flow %05x: %u SRAM write and %u read, word %09llx, read back %09llx\n", later_flow,
           later_requests.writes, later_requests.reads, (unsigned long long)stored, (unsigned long long)seen);
    if (status != 0 || later_requests.writes != 1 || later_requests.reads != 1 || stored != later_word || seen != later_word)
      bench.report().fail(bench.now(), Check::register_value,
                          format("next commands on flow %05x: CONTEXT_STATUS %x, %u writes, %u reads, "
                                 "word %09llx, read %09llx, expected %09llx", later_flow, status,
                                 later_requests.writes, later_requests.reads, (unsigned long long)stored,
                                 (unsigned long long)seen, (unsigned long long)later_word));
  }
  bench.sram(0).on_request = nullptr;
  bench.sram(1).on_request = nullptr;
  board.define_flow(flow, held);
  board.define_flow(later_flow, later);
  counters_above_last(bench, false);
  check_clean_links(bench);
}

static Registration registration("host_context", "ci", 300, true, host_context);

}  // namespace tb
