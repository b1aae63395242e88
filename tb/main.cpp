// Testbench main

#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "bench.h"
#include "scenarios.h"
#include "scoreboard.h"

namespace tb {

std::vector<Scenario>& scenarios() {
  static std::vector<Scenario> registry;
  return registry;
}

}  // namespace tb

namespace {

void usage() {
  printf("usage: Vevent_aggregator [--seed N] [--verbose] [--netlist] [--pin-record FILE] [--pin-reference FILE] [--list] [--no-fork] [--known FILE] [--vcd FILE [--vcd-from US] [--vcd-until US]] SUITE|SCENARIO...\n");
  printf("suites: ci, full\n");
}

// A listed scenario names the kinds of failure that it expects
struct Known {
  std::set<std::string> kinds;
  std::string reason;
};

// every kind that a failure can carry, and that a list line may name
bool known_kind(const std::string& kind) {
  for (unsigned check = 0; check < unsigned(tb::Check::count); ++check)
    if (kind == tb::to_string(tb::Check(check)))
      return true;
  for (unsigned error = 0; error < unsigned(eva::ErrorKind::count); ++error)
    if (kind == std::string("model.") + eva::to_string(eva::ErrorKind(error)))
      return true;
  return false;
}

// Reads the known failures, one a line: the scenario's name, its failure kinds separated by commas, and the
// reason. # starts a comment.
bool read_known(const std::string& path, std::map<std::string, Known>& known) {
  std::ifstream file(path);
  if (!file) {
    printf("known failures: cannot read %s\n", path.c_str());
    return false;
  }
  std::string line;
  unsigned number = 0;
  bool good = true;
  while (std::getline(file, line)) {
    ++number;
    size_t first = line.find_first_not_of(" \t\r");
    if (first == std::string::npos || line[first] == '#')
      continue;
    std::istringstream fields(line.substr(first));
    std::string name;
    std::string kind_list;
    fields >> name >> kind_list;
    std::string reason;
    std::getline(fields, reason);
    size_t reason_start = reason.find_first_not_of(" \t");
    reason = reason_start == std::string::npos ? "" : reason.substr(reason_start);
    while (!reason.empty() && (reason.back() == '\r' || reason.back() == ' '))
      reason.pop_back();

    // the kinds, none of them a check that could not run
    Known entry;
    entry.reason = reason;
    std::string problem;
    std::istringstream kinds(kind_list);
    std::string kind;
    while (std::getline(kinds, kind, ','))
      if (!known_kind(kind))
        problem = "no failure kind '" + kind + "'";
      else if (kind == tb::to_string(tb::Check::cannot_run))
        problem = "a check that cannot run is never a known failure";
      else
        entry.kinds.insert(kind);

    // every entry names a scenario and gives its kinds and reason
    bool registered = false;
    for (const auto& scenario : tb::scenarios())
      registered = registered || scenario.name == name;
    if (!registered)
      problem = "no scenario " + name;
    else if (entry.kinds.empty() && problem.empty())
      problem = "no failure kind given for " + name;
    else if (reason.empty())
      problem = "no reason given for " + name;
    else if (known.count(name))
      problem = "second entry for " + name;
    if (!problem.empty()) {
      printf("known failures: %s line %u: %s\n", path.c_str(), number, problem.c_str());
      good = false;
      continue;
    }
    known[name] = entry;
  }
  return good;
}

// writes the failures of each kind as lines of a kind and a count
void write_kinds(int descriptor, const tb::Report& report) {
  std::string text;
  for (const auto& kind : report.kinds())
    text += kind.first + " " + std::to_string(kind.second) + "\n";
  size_t written = 0;
  while (written < text.size()) {
    ssize_t part = write(descriptor, text.data() + written, text.size() - written);
    if (part <= 0)
      break;
    written += size_t(part);
  }
}

std::map<std::string, uint64_t> read_kinds(int descriptor) {
  std::string text;
  char buffer[4096];
  ssize_t part;
  while ((part = read(descriptor, buffer, sizeof buffer)) > 0)
    text.append(buffer, size_t(part));
  std::map<std::string, uint64_t> kinds;
  std::istringstream lines(text);
  std::string kind;
  uint64_t count;
  while (lines >> kind >> count)
    kinds[kind] = count;
  return kinds;
}

std::string join(const std::map<std::string, uint64_t>& kinds) {
  std::string text;
  for (const auto& kind : kinds)
    text += (text.empty() ? "" : ", ") + kind.first + tb::format(" %llu", (unsigned long long)kind.second);
  return text;
}

int finish_one(const tb::Scenario& scenario, tb::Bench& bench, int kinds_descriptor = -1) {
  scenario.run(bench);
  bench.scoreboard().finish();
  bench.report().print(stdout);
#if VM_COVERAGE
  bench.context().coveragep()->write(("coverage_" + scenario.name + ".dat").c_str());
#endif
  printf("    simulated %.1f us in %llu evaluations\n", double(bench.now()) / tb::kUs,
         (unsigned long long)bench.evaluations());
  fflush(stdout);
  if (kinds_descriptor >= 0)
    write_kinds(kinds_descriptor, bench.report());
  return bench.report().passed() ? 0 : 1;
}

int run_one(const tb::Scenario& scenario, const tb::BenchOptions& options, int kinds_descriptor = -1,
            std::map<std::string, uint64_t>* kinds = nullptr) {
  tb::Bench bench(options);
  if (scenario.from_ready)
    tb::start_ready(bench);
  int code = finish_one(scenario, bench, kinds_descriptor);
  if (kinds)
    *kinds = bench.report().kinds();
  return code;
}

}  // namespace

int main(int argc, char** argv) {
  tb::BenchOptions options;
  bool fork_each = true;
  std::string known_path;
  std::vector<std::string> names;
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument == "--seed" && index + 1 < argc)
      options.seed = strtoull(argv[++index], nullptr, 0);
    else if (argument == "--verbose")
      options.verbose = true;
    else if (argument == "--netlist")
      options.netlist = true;
    else if (argument == "--pin-record" && index + 1 < argc)
      options.pin_record = argv[++index];
    else if (argument == "--pin-reference" && index + 1 < argc)
      options.pin_reference = argv[++index];
    else if (argument == "--vcd" && index + 1 < argc)
      options.vcd = argv[++index];
    else if (argument == "--vcd-from" && index + 1 < argc)
      options.vcd_from = tb::Time(strtod(argv[++index], nullptr) * double(tb::kUs));
    else if (argument == "--vcd-until" && index + 1 < argc)
      options.vcd_until = tb::Time(strtod(argv[++index], nullptr) * double(tb::kUs));
    else if (argument == "--no-fork")
      fork_each = false;
    else if (argument == "--known" && index + 1 < argc)
      known_path = argv[++index];
    else if (argument == "--list") {
      for (const auto& scenario : tb::scenarios())
        printf("%-24s %s\n", scenario.name.c_str(), scenario.suite.c_str());
      return 0;
    } else if (argument[0] == '-') {
      usage();
      return 2;
    } else
      names.push_back(argument);
  }

  // expand suites
  std::vector<const tb::Scenario*> selected;
  for (const auto& name : names) {
    bool found = false;
    for (const auto& scenario : tb::scenarios())
      if (scenario.name == name || scenario.suite == name) {
        selected.push_back(&scenario);
        found = true;
      }
    if (!found) {
      printf("no scenario or suite %s\n", name.c_str());
      return 2;
    }
  }
  if (selected.empty()) {
    usage();
    return 2;
  }

  // a list that cannot be read fails the run, as any check that cannot run
  std::map<std::string, Known> known;
  if (!known_path.empty()) {
    if (!read_known(known_path, known))
      return 2;
    printf("known failures: %zu listed in %s\n", known.size(), known_path.c_str());
  }

  // bring one bench up for every scenario that starts from the ready state
  std::unique_ptr<tb::Bench> ready;
  bool any_ready = false;
  for (const tb::Scenario* scenario : selected)
    any_ready = any_ready || scenario->from_ready;
  if (any_ready && fork_each) {
    printf("bringing the design up for the scenarios that start ready\n");
    fflush(stdout);
    auto start = std::chrono::steady_clock::now();
    ready.reset(new tb::Bench(options));
    tb::start_ready(*ready);
    printf("ready at %.1f us after %.1f s\n", double(ready->now()) / tb::kUs,
           std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count());
    fflush(stdout);
  }

  // run each scenario in its own process, so a crash or a hang fails only that one
  unsigned passed = 0;
  unsigned failed = 0;
  unsigned listed_failed = 0;
  unsigned unlisted_failed = 0;
  std::vector<std::string> failures;
  std::vector<std::string> listed_passes;
  for (size_t index = 0; index < selected.size(); ++index) {
    const tb::Scenario& scenario = *selected[index];
    printf("[%zu/%zu] %s\n", index + 1, selected.size(), scenario.name.c_str());
    fflush(stdout);
    auto start = std::chrono::steady_clock::now();
    int status = 0;
    std::string reason;
    std::map<std::string, uint64_t> kinds;
    if (fork_each) {
      int channel[2];
      if (pipe(channel) != 0) {
        printf("cannot open a pipe for %s\n", scenario.name.c_str());
        return 2;
      }
      fflush(stdout);
      pid_t child = fork();
      if (child == 0) {
        close(channel[0]);
        alarm(unsigned(scenario.wall_limit_s));
        _exit(scenario.from_ready ? finish_one(scenario, *ready, channel[1])
                                  : run_one(scenario, options, channel[1]));
      }
      close(channel[1]);
      kinds = read_kinds(channel[0]);
      close(channel[0]);
      waitpid(child, &status, 0);
      if (WIFSIGNALED(status))
        reason = WTERMSIG(status) == SIGALRM ? "timed out" : std::string("signal ") + strsignal(WTERMSIG(status));
      else if (WEXITSTATUS(status) != 0)
        reason = WEXITSTATUS(status) == 1 ? "checks failed" : "could not run";
    } else {
      int code = run_one(scenario, options, -1, &kinds);
      if (code != 0)
        reason = "checks failed";
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    auto entry = known.find(scenario.name);
    bool listed = entry != known.end();
    if (reason.empty()) {
      ++passed;
      printf("PASS %s (%.1f s)%s\n", scenario.name.c_str(), seconds,
             listed ? ", but it is listed as a known failure" : "");
      if (listed)
        listed_passes.push_back(scenario.name);
      fflush(stdout);
      continue;
    }

    // A listed scenario is excused only when its checks ran and every failure is of a kind that its line
    // names. A time-out, a signal or a run that could not start is never excused.
    ++failed;
    std::map<std::string, uint64_t> unexpected;
    for (const auto& kind : kinds)
      if (!listed || !entry->second.kinds.count(kind.first))
        unexpected.insert(kind);
    if (reason == "checks failed" && kinds.empty())
      reason = "checks failed without a failure kind";
    std::string detail = reason + (kinds.empty() ? "" : " (" + join(kinds) + ")");
    if (listed && reason == "checks failed" && unexpected.empty()) {
      ++listed_failed;
      failures.push_back(scenario.name + ": " + detail + " (known: " + entry->second.reason + ")");
      printf("FAIL (known) %s: %s (%.1f s)\n", scenario.name.c_str(), detail.c_str(), seconds);
      for (const std::string& kind : entry->second.kinds)
        if (!kinds.count(kind))
          printf("    listed kind %s did not occur\n", kind.c_str());
    } else {
      ++unlisted_failed;
      if (listed)
        detail += reason == "checks failed" ? ", which its known failure line does not name: " + join(unexpected)
                                            : ", which no known failure line excuses";
      failures.push_back(scenario.name + ": " + detail);
      printf("FAIL %s: %s (%.1f s)\n", scenario.name.c_str(), detail.c_str(), seconds);
    }
    fflush(stdout);
  }

  for (const auto& failure : failures)
    printf("failed: %s\n", failure.c_str());
  for (const auto& name : listed_passes)
    printf("passed but listed as a known failure: %s\n", name.c_str());
  printf("%u passed, %u failed\n", passed, failed);
  printf("known failures: %u listed, %u unlisted\n", listed_failed, unlisted_failed);
  return unlisted_failed || !listed_passes.empty() ? 1 : 0;
}
