// Testbench bench

#ifndef TB_BENCH_H
#define TB_BENCH_H

#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "Vevent_aggregator.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#else
class VerilatedVcdC {
 public:
  void dump(uint64_t) {}
  void close() {}
};
#endif

#include "eva_format.h"

namespace tb {

// time in femtoseconds, so that PLL periods stay exact enough
using Time = int64_t;
constexpr Time kPs = 1000;
constexpr Time kNs = 1000 * kPs;
constexpr Time kUs = 1000 * kNs;

inline uint64_t to_ps(Time time) { return uint64_t(time / kPs); }

class Bench;

// Schedules events and applies inputs at their time
class Source {
 public:
  virtual ~Source() = default;
  // returns true when the model must be evaluated at this time
  virtual bool fire(Time time, int argument) = 0;
};

// Sees every evaluation
class Observer {
 public:
  virtual ~Observer() = default;
  virtual void before_eval(Time time) { (void)time; }
  virtual void after_eval(Time time) = 0;
};

// A public signal found through the Verilator scope table
struct Probe {
  void* data = nullptr;
  int type = 0;
  unsigned bits = 0;
  size_t entry_size = 0;
  int elements = 1;
  std::string name;

  bool valid() const { return data != nullptr; }
  uint64_t read(int index = 0) const;
  void write(uint64_t value, int index = 0) const;
  // bits above 64 of a wide signal
  uint32_t read_word(int word, int index = 0) const;
  // bits lsb to lsb + width - 1 of a bus, width at most 32
  uint32_t field(unsigned lsb, unsigned width) const;
};

// Scope table lookup
class Scopes {
 public:
  explicit Scopes(VerilatedContext* context);
  // scopes holding a variable of this name, in name order
  std::vector<std::string> with_variable(const std::string& variable) const;
  Probe find(const std::string& scope, const std::string& variable) const;
  Probe require(const std::string& scope, const std::string& variable) const;

 private:
  VerilatedContext* context_;
};

// Kinds of failure, one for each group of checks. The known failures list names them, and a failure of the
// reference model takes the kind "model." and the name of the model's check instead.
enum class Check : unsigned {
  cannot_run,
  case_not_reached,
  bring_up,
  bus,
  register_value,
  link,
  reset,
  reset_assertion,
  frame,
  handle,
  link_order,
  sequence,
  vector_limit,
  atomic_order,
  release_source,
  not_delivered,
  vector_missing,
  seal_reason,
  seal_early,
  seal_overdue,
  latency,
  progress,
  drop,
  chunk_full_drop,
  capacity,
  counter,
  records,
  credit,
  lock,
  rate,
  dispatch,
  grant_rule,
  pin_record,
  count
};

const char* to_string(Check check);

struct Failure {
  Time time = 0;
  std::string kind;
  std::string message;
};

// Results of checks, printed at the end of a scenario
class Report {
 public:
  void fail(Time time, Check check, const std::string& message);
  void fail(Time time, const std::string& kind, const std::string& message);
  void note(const std::string& message);
  // takes back the failures whose message contains the marker, as a case that expects them
  uint64_t withdraw(const std::string& marker);
  bool passed() const { return failures_ == 0; }
  uint64_t failures() const { return failures_; }
  const std::vector<Failure>& listed() const { return listed_; }
  // failures of each kind, the unlisted ones included
  const std::map<std::string, uint64_t>& kinds() const { return kinds_; }
  void print(FILE* out) const;

 private:
  uint64_t failures_ = 0;
  std::vector<Failure> listed_;
  std::map<std::string, uint64_t> kinds_;
  std::vector<std::string> notes_;
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

class RefClock;
class PllOutput;
class IngressPartner;
class EgressReceiver;
class SramModel;
class QspiHost;
class Scoreboard;
class ResetMonitor;

struct BenchOptions {
  uint64_t seed = 1;
  Time pll_lock_delay = 2 * kUs;
  bool verbose = false;
  // a synthesized netlist, which keeps its ports and no internal names
  bool netlist = false;
  // vectors at the pins and failures of an RTL run, written to or matched against this file
  std::string pin_record;
  std::string pin_reference;
  std::string vcd;
  Time vcd_from = 0;
  Time vcd_until = INT64_MAX;
};

class Bench {
 public:
  explicit Bench(const BenchOptions& options);
  ~Bench();

  // event scheduling
  void schedule(Time time, Source* source, int argument = 0);
  void at(Time time, std::function<void()> action);
  void add_observer(Observer* observer) { observers_.push_back(observer); }
  void run_until(Time end);
  // runs until the condition holds or the limit passes, returns whether it held
  bool run_while_not(const std::function<bool()>& condition, Time limit, Time step = 100 * kNs);
  Time now() const { return now_; }

  Vevent_aggregator& top() { return *top_; }
  VerilatedContext& context() { return *context_; }
  Scopes& scopes() { return *scopes_; }
  std::mt19937_64& random() { return random_; }
  Report& report() { return report_; }
  const BenchOptions& options() const { return options_; }

  IngressPartner& ingress(unsigned link) { return *ingress_[link]; }
  EgressReceiver& egress(unsigned link) { return *egress_[link]; }
  SramModel& sram(unsigned bank) { return *sram_[bank]; }
  QspiHost& qspi() { return *qspi_; }
  Scoreboard& scoreboard() { return *scoreboard_; }
  ResetMonitor& reset_monitor() { return *reset_monitor_; }

  // board reset pin
  void set_reset(bool asserted);

  // core clock cycles since start, counted at rising edges
  uint64_t core_cycle() const { return core_cycle_; }
  Time core_period() const { return core_period_; }
  void add_core_hook(std::function<void(uint64_t cycle, Time time)> hook) { core_hooks_.push_back(hook); }

  // internal signals of the design
  Probe design(const std::string& variable) const;
  std::vector<Probe> design_all(const std::string& variable) const;
  // the variable in those scopes only that also hold another, to tell apart ports of one name in two modules
  std::vector<Probe> design_all(const std::string& variable, const std::string& beside) const;

  uint64_t evaluations() const { return evaluations_; }
  void dq_resolve();

 private:
  friend class PllOutput;
  void discover_plls();
  void discover_delays();
  void core_edge(Time time);

  struct Event {
    Time time;
    uint64_t order;
    Source* source;
    int argument;
    bool operator>(const Event& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };

  class Action;

  BenchOptions options_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vevent_aggregator> top_;
  std::unique_ptr<Scopes> scopes_;
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> queue_;
  uint64_t order_ = 0;
  Time now_ = 0;
  std::mt19937_64 random_;
  Report report_;
  std::vector<Observer*> observers_;
  std::vector<std::unique_ptr<Source>> owned_;
  std::vector<std::unique_ptr<Action>> actions_;

  std::unique_ptr<RefClock> ref_clock_;
  std::vector<std::unique_ptr<PllOutput>> pll_outputs_;
  std::vector<std::unique_ptr<IngressPartner>> ingress_;
  std::vector<std::unique_ptr<EgressReceiver>> egress_;
  std::vector<std::unique_ptr<SramModel>> sram_;
  std::unique_ptr<QspiHost> qspi_;
  std::unique_ptr<Scoreboard> scoreboard_;
  std::unique_ptr<ResetMonitor> reset_monitor_;

  PllOutput* core_clock_ = nullptr;
  Time core_period_ = 0;
  uint64_t core_cycle_ = 0;
  bool core_edge_pending_ = false;
  std::vector<std::function<void(uint64_t, Time)>> core_hooks_;
  uint64_t evaluations_ = 0;
  std::unique_ptr<VerilatedVcdC> vcd_;
  Time next_progress_ = 200 * kUs;
};

}  // namespace tb

#endif
