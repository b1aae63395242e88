// Bring-up scenario

#include <cmath>

#include "common.h"
#include "scenarios.h"

namespace tb {

// Clocks, SRAM calibration, link training and host access at the pins
static void bringup(Bench& bench) {
  uint64_t start_cycle = bench.core_cycle();
  Time start = bench.now();
  bench.run_until(bench.now() + 5 * kUs);
  double core_mhz = double(bench.core_cycle() - start_cycle) / (double(bench.now() - start) / kUs);
  if (std::abs(core_mhz - 93.75) > 0.5)
    bench.report().fail(bench.now(), Check::bring_up, format("core clock %.2f MHz", core_mhz));

  // identification, version and status registers
  uint32_t value = 0;
  if (host_read(bench, 0x0000, value) && value != 0x45564131)
    bench.report().fail(bench.now(), Check::register_value, format("ID register %08x", value));
  if (host_read(bench, 0x0004, value) && value != 0x00020000)
    bench.report().fail(bench.now(), Check::register_value, format("VERSION register %08x", value));
  if (host_read(bench, 0x000C, value) && (value & 0x13FFF) != 0x13FFF)
    bench.report().fail(bench.now(), Check::register_value,
                        format("STATUS register %08x, every link up, banks ready and lock expected", value));

  // a register written and read back
  if (host_write(bench, 0x002C, 1234) && host_read(bench, 0x002C, value) && value != 1234)
    bench.report().fail(bench.now(), Check::register_value, format("TIMEOUT[3] reads %u after writing 1234", value));
  set_timeout_register(bench, 3, 5859);

  for (unsigned link = 0; link < 4; ++link)
    if (!bench.egress(link).aligned() || !bench.egress(link).link_up())
      bench.report().fail(bench.now(), Check::link, format("egress %u not receiving idle words", link));
  for (unsigned link = 0; link < 8; ++link) {
    uint32_t status = 0;
    host_read(bench, uint16_t(0x0200 + 4 * link), status);
    printf("    ingress %u: taps %u and %u, %llu marginal samples\n", link, (status >> 14) & 127,
           (status >> 21) & 127, (unsigned long long)bench.ingress(link).sample_errors());
  }
  for (unsigned bank = 0; bank < 2; ++bank)
    printf("    SRAM %c: %llu reads, %llu writes\n", 'A' + bank, (unsigned long long)bench.sram(bank).reads(),
           (unsigned long long)bench.sram(bank).writes());
  check_clean_links(bench);
}

static Registration registration("bringup", "ci", 300, true, bringup);

}  // namespace tb
