// Testbench bench

#include "bench.h"

#include <algorithm>
#include <cstdarg>
#include <cstring>

#include "verilated_syms.h"

#include "components.h"
#include "reset_monitor.h"
#include "scoreboard.h"

namespace tb {

std::string format(const char* pattern, ...) {
  char buffer[1024];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

// Probe

uint64_t Probe::read(int index) const {
  const uint8_t* base = static_cast<const uint8_t*>(data) + size_t(index) * entry_size;
  switch (type) {
    case VLVT_UINT8: return *reinterpret_cast<const CData*>(base);
    case VLVT_UINT16: return *reinterpret_cast<const SData*>(base);
    case VLVT_UINT32: return *reinterpret_cast<const IData*>(base);
    case VLVT_UINT64: return *reinterpret_cast<const QData*>(base);
    case VLVT_WDATA: {
      const EData* words = reinterpret_cast<const EData*>(base);
      return uint64_t(words[0]) | uint64_t(words[1]) << 32;
    }
    default: return 0;
  }
}

uint32_t Probe::read_word(int word, int index) const {
  const uint8_t* base = static_cast<const uint8_t*>(data) + size_t(index) * entry_size;
  if (type == VLVT_WDATA)
    return reinterpret_cast<const EData*>(base)[word];
  uint64_t value = read(index);
  return word == 0 ? uint32_t(value) : word == 1 ? uint32_t(value >> 32) : 0;
}

uint32_t Probe::field(unsigned lsb, unsigned width) const {
  uint64_t low = read_word(int(lsb / 32));
  uint64_t high = lsb % 32 + width > 32 ? read_word(int(lsb / 32) + 1) : 0;
  return uint32_t(((low | high << 32) >> (lsb % 32)) & ((uint64_t(1) << width) - 1));
}

void Probe::write(uint64_t value, int index) const {
  uint8_t* base = static_cast<uint8_t*>(data) + size_t(index) * entry_size;
  switch (type) {
    case VLVT_UINT8: *reinterpret_cast<CData*>(base) = CData(value); break;
    case VLVT_UINT16: *reinterpret_cast<SData*>(base) = SData(value); break;
    case VLVT_UINT32: *reinterpret_cast<IData*>(base) = IData(value); break;
    case VLVT_UINT64: *reinterpret_cast<QData*>(base) = value; break;
    default: break;
  }
}

// Scopes

Scopes::Scopes(VerilatedContext* context) : context_(context) {}

std::vector<std::string> Scopes::with_variable(const std::string& variable) const {
  std::vector<std::string> found;
  for (const auto& entry : *context_->scopeNameMap()) {
    const VerilatedVarNameMap* variables = entry.second->varsp();
    if (variables && variables->find(variable.c_str()) != variables->end())
      found.push_back(entry.first);
  }
  std::sort(found.begin(), found.end());
  return found;
}

Probe Scopes::find(const std::string& scope, const std::string& variable) const {
  Probe probe;
  auto entry = context_->scopeNameMap()->find(scope.c_str());
  if (entry == context_->scopeNameMap()->end() || !entry->second->varsp())
    return probe;
  auto found = entry->second->varsp()->find(variable.c_str());
  if (found == entry->second->varsp()->end())
    return probe;
  const VerilatedVar& var = found->second;
  probe.data = var.datap();
  probe.type = var.vltype();
  probe.bits = var.entBits();
  probe.entry_size = var.entSize();
  probe.elements = 1;
  for (int dimension = 1; dimension <= var.udims(); ++dimension)
    probe.elements *= var.elements(dimension);
  probe.name = scope + "." + variable;
  return probe;
}

Probe Scopes::require(const std::string& scope, const std::string& variable) const {
  Probe probe = find(scope, variable);
  if (!probe.valid()) {
    fprintf(stderr, "testbench: no public signal %s.%s\n", scope.c_str(), variable.c_str());
    exit(3);
  }
  return probe;
}

// Report

const char* to_string(Check check) {
  static const char* const names[] = {
      "cannot_run", "case_not_reached", "bring_up",     "bus",          "register",     "link",
      "reset",      "reset_assertion",  "frame",        "handle",       "link_order",   "sequence",
      "vector_limit", "atomic_order",   "release_source", "not_delivered", "vector_missing", "seal_reason",
      "seal_early", "seal_overdue",     "latency",      "progress",     "drop",         "chunk_full_drop",
      "capacity",   "counter",          "records",      "credit",       "lock",         "rate",
      "dispatch",   "grant_rule",       "pin_record",
  };
  static_assert(sizeof(names) / sizeof(names[0]) == unsigned(Check::count), "check names");
  return unsigned(check) < unsigned(Check::count) ? names[unsigned(check)] : "invalid";
}

void Report::fail(Time time, Check check, const std::string& message) { fail(time, to_string(check), message); }

void Report::fail(Time time, const std::string& kind, const std::string& message) {
  ++failures_;
  ++kinds_[kind];
  if (listed_.size() < 20) {
    listed_.push_back({time, kind, message});
    printf("    FAIL at %.3f us [%s]: %s\n", double(time) / kUs, kind.c_str(), message.c_str());
    fflush(stdout);
  }
}

void Report::note(const std::string& message) {
  notes_.push_back(message);
  printf("    %s\n", message.c_str());
  fflush(stdout);
}

uint64_t Report::withdraw(const std::string& marker) {
  uint64_t taken = 0;
  std::vector<Failure> kept;
  for (const Failure& failure : listed_) {
    if (failure.message.find(marker) == std::string::npos) {
      kept.push_back(failure);
      continue;
    }
    ++taken;
    --failures_;
    if (--kinds_[failure.kind] == 0)
      kinds_.erase(failure.kind);
    notes_.push_back("expected: " + failure.message);
    printf("    expected, not a failure: %s\n", failure.message.c_str());
  }
  listed_.swap(kept);
  return taken;
}

void Report::print(FILE* out) const {
  for (const auto& failure : listed_)
    fprintf(out, "    at %.3f us [%s]: %s\n", double(failure.time) / kUs, failure.kind.c_str(),
            failure.message.c_str());
  if (failures_ > listed_.size())
    fprintf(out, "    and %llu more failures\n", (unsigned long long)(failures_ - listed_.size()));
  for (const auto& kind : kinds_)
    fprintf(out, "    %s: %llu failures\n", kind.first.c_str(), (unsigned long long)kind.second);
}

// Actions at a given time

class Bench::Action : public Source {
 public:
  std::function<void()> action;
  bool fire(Time time, int argument) override {
    (void)time;
    (void)argument;
    std::function<void()> run;
    run.swap(action);
    run();
    return true;
  }
};

// Bench

Bench::Bench(const BenchOptions& options) : options_(options), random_(options.seed) {
  context_.reset(new VerilatedContext);
  context_->randReset(2);
  context_->randSeed(int(options.seed & 0x7FFFFFFF));
  context_->commandArgs(0, (const char**)nullptr);
  top_.reset(new Vevent_aggregator(context_.get()));

  // idle inputs, board reset asserted
  top_->reset_n = 0;
  top_->ref_clk = 0;
  top_->rx_clk = 0;
  top_->rx_d0 = 0;
  top_->rx_d1 = 0;
  top_->tx_ready = 0;
  top_->qspi_sclk = 0;
  top_->qspi_cs_n = 1;
  top_->qspi_io = 0;
  top_->sram_a_dq = 0;
  top_->sram_b_dq = 0;
  top_->eval();
  ++evaluations_;
#if VM_TRACE
  if (!options.vcd.empty()) {
    context_->traceEverOn(true);
    vcd_.reset(new VerilatedVcdC);
    top_->trace(vcd_.get(), 99);
    vcd_->open(options.vcd.c_str());
  }
#endif
  scopes_.reset(new Scopes(context_.get()));

  ref_clock_.reset(new RefClock(*this));
  schedule(5 * kNs, ref_clock_.get());
  discover_plls();

  for (unsigned link = 0; link < 8; ++link)
    ingress_.emplace_back(new IngressPartner(*this, link));
  discover_delays();
  for (unsigned link = 0; link < 4; ++link) {
    egress_.emplace_back(new EgressReceiver(*this, link));
    add_observer(egress_.back().get());
  }
  for (unsigned bank = 0; bank < 2; ++bank) {
    sram_.emplace_back(new SramModel(*this, bank));
    add_observer(sram_.back().get());
  }
  qspi_.reset(new QspiHost(*this));
  scoreboard_.reset(new Scoreboard(*this));
  reset_monitor_.reset(new ResetMonitor(*this));
  add_observer(reset_monitor_.get());
  add_core_hook([this](uint64_t cycle, Time time) { reset_monitor_->core_cycle(cycle, time); });
}

Bench::~Bench() {
  top_->final();
  if (vcd_)
    vcd_->close();
}

void Bench::schedule(Time time, Source* source, int argument) {
  queue_.push({time, order_++, source, argument});
}

void Bench::at(Time time, std::function<void()> action) {
  Action* slot = nullptr;
  for (auto& existing : actions_)
    if (!existing->action) {
      slot = existing.get();
      break;
    }
  if (!slot) {
    actions_.emplace_back(new Action);
    slot = actions_.back().get();
  }
  slot->action = std::move(action);
  schedule(std::max(time, now_), slot);
}

void Bench::set_reset(bool asserted) {
  top_->reset_n = asserted ? 0 : 1;
}

void Bench::run_until(Time end) {
  while (!queue_.empty() && queue_.top().time <= end) {
    Time time = queue_.top().time;
    bool evaluate = false;
    now_ = time;

    // a line every 200 us of simulated time
    if (time >= next_progress_) {
      next_progress_ += 200 * kUs;
      printf("    ... %.0f us simulated, %zu vectors seen\n", double(time) / kUs, scoreboard_->vectors().size());
      fflush(stdout);
    }
    while (!queue_.empty() && queue_.top().time == time) {
      Event event = queue_.top();
      queue_.pop();
      evaluate |= event.source->fire(time, event.argument);
    }
    if (!evaluate)
      continue;

    // sample the core-domain outputs of the ending cycle
    if (core_edge_pending_) {
      core_edge_pending_ = false;
      core_edge(time);
    }
    for (Observer* observer : observers_)
      observer->before_eval(time);
    context_->time(uint64_t(time / kPs));
    top_->eval();
    ++evaluations_;
    if (vcd_ && time >= options_.vcd_from && time <= options_.vcd_until)
      vcd_->dump(uint64_t(time / kPs));
    for (Observer* observer : observers_)
      observer->after_eval(time);
    dq_resolve();
  }
  now_ = std::max(now_, end);
}

bool Bench::run_while_not(const std::function<bool()>& condition, Time limit, Time step) {
  while (!condition()) {
    if (now_ >= limit)
      return false;
    run_until(std::min(limit, now_ + step));
  }
  return true;
}

void Bench::dq_resolve() {
  for (auto& bank : sram_)
    bank->resolve();
}

void Bench::core_edge(Time time) {
  ++core_cycle_;
  for (auto& hook : core_hooks_)
    hook(core_cycle_, time);
}

// A netlist keeps no internal names, and the RTL run with the netlist option sees what a netlist run sees.
Probe Bench::design(const std::string& variable) const {
  if (options_.netlist)
    return Probe();
  std::vector<std::string> found = scopes_->with_variable(variable);
  std::string best;
  for (const auto& scope : found)
    if (best.empty() || scope.size() < best.size())
      best = scope;
  if (best.empty())
    return Probe();
  return scopes_->find(best, variable);
}

std::vector<Probe> Bench::design_all(const std::string& variable) const {
  std::vector<Probe> probes;
  if (options_.netlist)
    return probes;
  for (const auto& scope : scopes_->with_variable(variable))
    probes.push_back(scopes_->find(scope, variable));
  return probes;
}

std::vector<Probe> Bench::design_all(const std::string& variable, const std::string& beside) const {
  std::vector<Probe> probes;
  if (options_.netlist)
    return probes;
  for (const auto& scope : scopes_->with_variable(variable))
    if (scopes_->find(scope, beside).valid())
      probes.push_back(scopes_->find(scope, variable));
  return probes;
}

void Bench::discover_plls() {
  std::vector<std::string> plls = scopes_->with_variable("clock_drive_op");
  if (plls.empty()) {
    fprintf(stderr, "testbench: no EHXPLLL model found in the design\n");
    exit(3);
  }
  for (const auto& scope : plls) {
    Probe enabled = scopes_->require(scope, "config_enabled");
    bool lock_taken = false;
    for (int output = 0; output < 4; ++output) {
      if (!((enabled.read() >> output) & 1))
        continue;
      pll_outputs_.emplace_back(new PllOutput(*this, scope, output, 0));
      PllOutput* clock = pll_outputs_.back().get();
      if (!lock_taken) {
        lock_taken = true;
        clock->is_core = false;
      }
      if (!core_clock_ && std::abs(clock->frequency_mhz() - 93.75) < 0.5) {
        core_clock_ = clock;
        clock->is_core = true;
        core_period_ = clock->period();
      }
    }
  }
  if (!core_clock_) {
    fprintf(stderr, "testbench: no PLL output at 93.75 MHz for the core clock\n");
    exit(3);
  }
  if (options_.verbose)
    for (const auto& clock : pll_outputs_)
      printf("    clock %s %.3f MHz%s\n", clock->name().c_str(), clock->frequency_mhz(),
             clock->is_core ? " (core)" : "");
}

// Finds the DELAYF behind every data pin by driving one pin at a time
void Bench::discover_delays() {
  std::vector<std::string> delays = scopes_->with_variable("delayed_drive");
  std::vector<Probe> inputs;
  for (const auto& scope : delays)
    inputs.push_back(scopes_->require(scope, "input_seen"));
  for (unsigned link = 0; link < 8; ++link)
    for (int pair = 0; pair < 2; ++pair) {
      top_->rx_d0 = pair == 0 ? CData(1u << link) : 0;
      top_->rx_d1 = pair == 1 ? CData(1u << link) : 0;
      top_->eval();
      ++evaluations_;
      int match = -1;
      for (size_t index = 0; index < inputs.size(); ++index)
        if (inputs[index].read()) {
          if (match >= 0) {
            fprintf(stderr, "testbench: rx pin of link %u pair %d reaches two DELAYF\n", link, pair);
            exit(3);
          }
          match = int(index);
        }
      if (match >= 0)
        ingress_[link]->attach_delay(pair, scopes_->require(delays[match], "delayed_drive"),
                                     scopes_->require(delays[match], "tap"));
    }
  top_->rx_d0 = 0;
  top_->rx_d1 = 0;
  top_->eval();
  ++evaluations_;
}

}  // namespace tb
