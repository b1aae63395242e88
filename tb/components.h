// Testbench components

#ifndef TB_COMPONENTS_H
#define TB_COMPONENTS_H

#include <array>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "bench.h"

namespace tb {

// 100 MHz reference on the ref_clk pin
class RefClock : public Source {
 public:
  explicit RefClock(Bench& bench) : bench_(bench) {}
  bool fire(Time time, int argument) override;

 private:
  Bench& bench_;
};

// One PLL output, written into the PLL model at every edge
class PllOutput : public Source {
 public:
  PllOutput(Bench& bench, const std::string& scope, int output, Time start);
  bool fire(Time time, int argument) override;
  Time period() const { return period_; }
  double frequency_mhz() const { return 1.0e9 / double(period_); }
  const std::string& name() const { return name_; }
  int steps() const { return applied_steps_; }
  bool is_core = false;

 private:
  Bench& bench_;
  std::string name_;
  int output_;
  Probe drive_;
  Probe lock_;
  Probe steps_;
  Probe reset_;
  double vco_period_ = 0;
  Time period_ = 0;
  double base_ = 0;
  uint64_t half_index_ = 0;
  int applied_steps_ = 0;
  bool level_ = false;
  Time lock_start_ = 0;
  double exact_period_ = 0;
};

struct IngressMessage {
  eva::FrameType type = eva::FrameType::idle;
  eva::EventFields event;
  eva::ReleaseFields release;
  bool corrupt = false;
};

// Link partner that drives one ingress link bit by bit
class IngressPartner : public Source {
 public:
  struct Config {
    double ppm = 0;
    double drift_ppm = 0;
    Time drift_period = 40 * kUs;
    double skew_ps[2] = {0, 0};
    double insertion_ps = 0;
    double unstable_ps = 350;
    bool start_on_falling = false;
  };

  IngressPartner(Bench& bench, unsigned link);
  void configure(const Config& config) { config_ = config; }
  const Config& config() const { return config_; }
  void start(Time time);
  void stop_clock(Time from, Time until);
  void send_event(const eva::EventFields& event, bool corrupt = false);
  void send_release(const eva::ReleaseFields& release, bool corrupt = false);
  size_t queued() const { return events_.size() + releases_.size(); }
  size_t queued_events() const { return events_.size(); }
  // the message of the frame on the pins
  const IngressMessage& current() const { return current_; }
  bool clock_running(Time time) const { return !(time >= stop_from_ && time < stop_until_); }
  uint64_t frames_sent() const { return frames_sent_; }
  uint64_t messages_sent() const { return messages_sent_; }
  uint64_t sample_errors() const { return sample_errors_; }
  unsigned tap(int pair) const { return delay_tap_[pair].valid() ? unsigned(delay_tap_[pair].read()) : 0; }
  void attach_delay(int pair, const Probe& drive, const Probe& tap) {
    delay_drive_[pair] = drive;
    delay_tap_[pair] = tap;
  }
  bool has_delay(int pair) const { return delay_drive_[pair].valid(); }
  bool fire(Time time, int argument) override;

  // last bit of a message frame has left, with the time its last bit ended
  std::function<void(Time, const IngressMessage&)> on_sent;

 private:
  struct BitTime {
    double start = 0;
    unsigned lanes[2] = {0, 0};
  };

  void next_frame();
  unsigned sample(int pair, double time);

  Bench& bench_;
  unsigned link_;
  Config config_;
  bool running_ = false;
  bool level_ = false;
  double next_edge_ = 0;
  Time stop_from_ = INT64_MAX;
  Time stop_until_ = INT64_MAX;
  std::deque<IngressMessage> events_;
  std::deque<IngressMessage> releases_;
  IngressMessage current_;
  eva::Bits128 frame_;
  unsigned bit_time_ = 64;
  std::array<BitTime, 16> history_;
  unsigned history_next_ = 0;
  uint64_t frames_sent_ = 0;
  uint64_t messages_sent_ = 0;
  uint64_t sample_errors_ = 0;
  Probe delay_drive_[2];
  Probe delay_tap_[2];
};

// Far end of one egress link, sampling the pins in mid-bit
class EgressReceiver : public Source, public Observer {
 public:
  EgressReceiver(Bench& bench, unsigned link);
  void set_ready(bool enable) { ready_enable_ = enable; }
  bool ready_enabled() const { return ready_enable_; }
  bool aligned() const { return aligned_; }
  bool link_up() const { return parser_.link_up(); }
  const eva::EgressParser& parser() const { return parser_; }
  uint64_t realignments() const { return realignments_; }
  void after_eval(Time time) override;
  bool fire(Time time, int argument) override;

  std::function<void(const eva::EgressFrame&)> on_frame;
  std::function<void(Time, bool)> on_link_state;
  // every aligned word with the time of its first bit
  std::function<void(uint32_t, Time)> on_word;

 private:
  void take_word(uint32_t word, Time start);
  void lose_alignment(Time time);

  Bench& bench_;
  unsigned link_;
  bool ready_enable_ = true;
  bool last_clock_ = false;
  Time last_sample_ = 0;
  uint64_t history_ = 0;
  unsigned sample_count_ = 0;
  bool aligned_ = false;
  unsigned candidate_matches_ = 0;
  unsigned since_candidate_ = 0;
  Time word_start_ = 0;
  unsigned unexpected_run_ = 0;
  bool reported_up_ = false;
  uint64_t realignments_ = 0;
  eva::EgressParser parser_;
};

// Pipelined NoBL SRAM, 512K x 36, at the pins of one bank
class SramModel : public Source, public Observer {
 public:
  struct Config {
    // Times from the FPGA's internal SRAM clock edge to the capture flops. The data of a
    // read taken at edge k is valid from edge k+1 plus read_delay to edge k+2 plus hold,
    // and a value the FPGA drives, or the output enable it sets, takes effect at the
    // capture flops after own_delay.
    double read_delay_ps = 8600;
    double hold_ps = 6900;
    double own_delay_ps = 4000;
  };

  SramModel(Bench& bench, unsigned bank);
  void configure(const Config& config) { config_ = config; }
  void write_word(uint32_t address, uint64_t value) { memory_[address & kMask] = value & kData; }
  uint64_t read_word(uint32_t address) const { return memory_[address & kMask]; }
  void before_eval(Time time) override;
  void after_eval(Time time) override;
  bool fire(Time time, int argument) override;
  void resolve();

  uint64_t reads() const { return reads_; }
  uint64_t writes() const { return writes_; }
  uint64_t contentions() const { return contentions_; }
  uint64_t undriven_writes() const { return undriven_writes_; }
  // words whose last write had data the FPGA did not drive
  size_t corrupted_words() const { return corrupted_.size(); }
  std::string first_corrupted() const;
  uint64_t bursts() const { return bursts_; }
  // every read or write that the SRAM takes, at its clock edge
  std::function<void(Time, bool, uint32_t)> on_request;

 private:
  static constexpr uint32_t kMask = 0x7FFFF;
  static constexpr uint64_t kData = 0xFFFFFFFFFull;

  enum class Operation { none, read, write };
  struct Cycle {
    Operation operation = Operation::none;
    uint32_t address = 0;
  };
  enum class Output { off, unstable, driving };

  struct Pins {
    unsigned clock = 0;
    unsigned chip_enable_n = 1;
    unsigned write_enable_n = 1;
    unsigned output_enable_n = 1;
    unsigned advance_n = 0;
    unsigned clock_enable_n = 1;
    uint32_t address = 0;
    uint64_t fpga_out = 0;
    uint64_t fpga_enable = 0;
  };

  Pins read_pins() const;
  void clock_edge(Time time, const Pins& pins);
  void attach_delays();
  uint64_t bus_at(double time) const;

  Bench& bench_;
  unsigned bank_;
  Config config_;
  std::vector<uint64_t> memory_;
  Pins before_;
  Cycle pipeline_[3];
  Output output_ = Output::off;
  uint64_t output_value_ = 0;
  uint64_t float_value_ = 0;
  std::deque<std::pair<Time, Cycle>> pending_outputs_;
  struct Drive {
    uint64_t out = 0;
    uint64_t enable = 0;
    unsigned output_enable_n = 1;
  };
  Drive drive_scheduled_;
  Drive drive_seen_;
  std::deque<Drive> pending_drives_;
  uint64_t reads_ = 0;
  uint64_t writes_ = 0;
  uint64_t contentions_ = 0;
  uint64_t undriven_writes_ = 0;
  uint64_t bursts_ = 0;
  std::map<uint32_t, std::string> corrupted_;

  // the DELAYF of every data pin, and the bus as the I/O cells saw it over the last few ns
  Probe delay_drive_[36];
  Probe delay_tap_[36];
  std::deque<std::pair<Time, uint64_t>> bus_history_;
  uint64_t bus_value_ = 0;
};

// QSPI host in mode 0, four bits per clock
class QspiHost : public Source {
 public:
  explicit QspiHost(Bench& bench);
  void write(uint16_t address, uint32_t value, std::function<void()> done = {});
  void read(uint16_t address, std::function<void(uint32_t)> done);
  bool idle() const { return transfers_.empty() && !active_; }
  void set_half_period(Time half_period) { half_period_ = half_period; }
  // selects the device for the next transfer at once instead of half a clock later
  void start_next_at_once() { start_at_once_ = true; }
  bool fire(Time time, int argument) override;
  uint64_t undriven_reads() const { return undriven_reads_; }

 private:
  struct Transfer {
    bool is_read = false;
    uint16_t address = 0;
    uint32_t value = 0;
    std::function<void()> write_done;
    std::function<void(uint32_t)> read_done;
  };

  void begin(Time time);

  Bench& bench_;
  Time half_period_ = 40 * kNs;
  bool start_at_once_ = false;
  std::deque<Transfer> transfers_;
  bool active_ = false;
  Transfer current_;
  std::vector<int> nibbles_;
  unsigned step_ = 0;
  uint32_t read_value_ = 0;
  uint64_t undriven_reads_ = 0;
};

}  // namespace tb

#endif
