// Context SRAM model

#include "components.h"

namespace tb {

constexpr double kTapDelay = 25.0 * kPs;
constexpr Time kHistory = 5 * kNs;

SramModel::SramModel(Bench& bench, unsigned bank) : bench_(bench), bank_(bank), memory_(kMask + 1, 0) {
  attach_delays();
  bus_history_.push_back({0, 0});
}

// Finds the DELAYF of every data pin of this bank by its instance name
void SramModel::attach_delays() {
  std::string controller = bank_ == 0 ? ".context_a." : ".context_b.";
  const std::string cell = "dq_cell[";
  for (const auto& scope : bench_.scopes().with_variable("delayed_drive")) {
    size_t at = scope.find(controller);
    size_t lane_at = scope.find(cell);
    if (at == std::string::npos || lane_at == std::string::npos)
      continue;
    unsigned lane = unsigned(std::stoul(scope.substr(lane_at + cell.size())));
    if (lane >= 36 || delay_drive_[lane].valid()) {
      fprintf(stderr, "testbench: SRAM %c lane %u has no single DELAYF (%s)\n", 'A' + bank_, lane, scope.c_str());
      exit(3);
    }
    delay_drive_[lane] = bench_.scopes().require(scope, "delayed_drive");
    delay_tap_[lane] = bench_.scopes().require(scope, "tap");
  }
  for (unsigned lane = 0; lane < 36; ++lane)
    if (!delay_drive_[lane].valid()) {
      fprintf(stderr, "testbench: no DELAYF found for SRAM %c lane %u\n", 'A' + bank_, lane);
      exit(3);
    }
}

// value of the bus at the I/O cells at a time of the last few ns
uint64_t SramModel::bus_at(double time) const {
  for (auto entry = bus_history_.rbegin(); entry != bus_history_.rend(); ++entry)
    if (double(entry->first) <= time)
      return entry->second;
  return bus_history_.front().second;
}

std::string SramModel::first_corrupted() const {
  return corrupted_.empty() ? std::string() : corrupted_.begin()->second;
}

SramModel::Pins SramModel::read_pins() const {
  const Vevent_aggregator& top = bench_.top();
  Pins pins;
  if (bank_ == 0) {
    pins.clock = top.sram_a_clk;
    pins.chip_enable_n = top.sram_a_ce_n;
    pins.write_enable_n = top.sram_a_we_n;
    pins.output_enable_n = top.sram_a_oe_n;
    pins.advance_n = top.sram_a_adv_n;
    pins.clock_enable_n = top.sram_a_cen_n;
    pins.address = top.sram_a_addr;
    pins.fpga_out = top.sram_a_dq__out;
    pins.fpga_enable = top.sram_a_dq__en;
  } else {
    pins.clock = top.sram_b_clk;
    pins.chip_enable_n = top.sram_b_ce_n;
    pins.write_enable_n = top.sram_b_we_n;
    pins.output_enable_n = top.sram_b_oe_n;
    pins.advance_n = top.sram_b_adv_n;
    pins.clock_enable_n = top.sram_b_cen_n;
    pins.address = top.sram_b_addr;
    pins.fpga_out = top.sram_b_dq__out;
    pins.fpga_enable = top.sram_b_dq__en;
  }
  return pins;
}

// present what each input DDR register takes at this time, through its delay
void SramModel::before_eval(Time time) {
  before_ = read_pins();
  unsigned tap = unsigned(delay_tap_[0].read());
  uint64_t common = bus_at(double(time) - double(tap) * kTapDelay);
  for (unsigned lane = 0; lane < 36; ++lane) {
    unsigned lane_tap = unsigned(delay_tap_[lane].read());
    uint64_t value = lane_tap == tap ? common : bus_at(double(time) - double(lane_tap) * kTapDelay);
    delay_drive_[lane].write((value >> lane) & 1u);
  }
}

// address, control and write data are taken as they were just before the edge
void SramModel::after_eval(Time time) {
  Pins now = read_pins();
  if (!before_.clock && now.clock)
    clock_edge(time, before_);

  // the FPGA's own drive reaches its capture flops later
  if (now.fpga_out != drive_scheduled_.out || now.fpga_enable != drive_scheduled_.enable ||
      now.output_enable_n != drive_scheduled_.output_enable_n) {
    drive_scheduled_.out = now.fpga_out;
    drive_scheduled_.enable = now.fpga_enable;
    drive_scheduled_.output_enable_n = now.output_enable_n;
    pending_drives_.push_back(drive_scheduled_);
    bench_.schedule(time + Time(config_.own_delay_ps * kPs), this, 2);
  }
}

void SramModel::clock_edge(Time time, const Pins& pins) {
  float_value_ = bench_.random()() & kData;
  if (pins.clock_enable_n)
    return;
  if (output_ != Output::off && !pins.output_enable_n && (pins.fpga_enable & kData) != 0)
    ++contentions_;

  // write data two edges after its address
  if (pipeline_[1].operation == Operation::write) {
    if ((pins.fpga_enable & kData) != kData) {
      ++undriven_writes_;
      corrupted_[pipeline_[1].address] = format("address %05x at %.3f us, old word %09llx", pipeline_[1].address,
                                                double(time) / kUs,
                                                (unsigned long long)memory_[pipeline_[1].address]);
    } else {
      corrupted_.erase(pipeline_[1].address);
    }
    // bits the FPGA does not drive take the floating bus
    memory_[pipeline_[1].address] = ((pins.fpga_enable & pins.fpga_out) | (~pins.fpga_enable & float_value_)) & kData;
    ++writes_;
  }

  // new cycle, or a burst step that continues the previous one
  Cycle cycle;
  if (!pins.advance_n) {
    if (!pins.chip_enable_n) {
      cycle.operation = pins.write_enable_n ? Operation::read : Operation::write;
      cycle.address = pins.address & kMask;
      if (on_request)
        on_request(time, cycle.operation == Operation::write, cycle.address);
    }
  } else {
    ++bursts_;
    cycle = pipeline_[0];
    cycle.address = (cycle.address & ~3u) | ((cycle.address + 1) & 3u);
  }

  // the read taken at the previous edge drives data from read_delay after this edge
  pending_outputs_.push_back({time + Time(config_.read_delay_ps * kPs), pipeline_[0]});
  bench_.schedule(time + Time(config_.hold_ps * kPs), this, 0);
  bench_.schedule(time + Time(config_.read_delay_ps * kPs), this, 1);

  pipeline_[1] = pipeline_[0];
  pipeline_[0] = cycle;
}

bool SramModel::fire(Time time, int argument) {
  (void)time;
  if (argument == 2) {
    drive_seen_ = pending_drives_.front();
    pending_drives_.pop_front();
    resolve();
    return false;
  }
  if (pending_outputs_.empty())
    return false;
  const Cycle& next = pending_outputs_.front().second;
  if (argument == 0) {
    // previous data ends, the next read's data is not yet valid
    if (next.operation == Operation::read) {
      output_ = Output::unstable;
      output_value_ = bench_.random()() & kData;
    } else {
      output_ = Output::off;
    }
  } else {
    if (next.operation == Operation::read) {
      output_ = Output::driving;
      output_value_ = memory_[next.address];
      ++reads_;
    } else {
      output_ = Output::off;
    }
    pending_outputs_.pop_front();
  }
  resolve();
  return false;
}

// The FPGA reads its own drive where it drives, else the SRAM or a floating bus
void SramModel::resolve() {
  bool sram_drives = output_ != Output::off && !drive_seen_.output_enable_n;
  uint64_t bus = sram_drives ? output_value_ : float_value_;
  uint64_t value = (drive_seen_.enable & drive_seen_.out) | (~drive_seen_.enable & bus);
  if (bank_ == 0)
    bench_.top().sram_a_dq = value & kData;
  else
    bench_.top().sram_b_dq = value & kData;

  // keep the history that the longest delay reaches back into
  value &= kData;
  if (value != bus_value_) {
    bus_value_ = value;
    Time now = bench_.now();
    if (!bus_history_.empty() && bus_history_.back().first == now)
      bus_history_.back().second = value;
    else
      bus_history_.push_back({now, value});
    while (bus_history_.size() > 2 && bus_history_[1].first < now - kHistory)
      bus_history_.pop_front();
  }
}

}  // namespace tb
