// Traffic generator

#ifndef TB_TRAFFIC_H
#define TB_TRAFFIC_H

#include <vector>

#include "bench.h"

namespace tb {

struct FlowSpec {
  uint32_t flow = 0;
  unsigned dest = 0;
  uint16_t bytes = 64;
  // share of the traffic relative to the other flows
  double weight = 1.0;
};

// Keeps the partners of some links sending events of some flows at a load
class Traffic : public Source {
 public:
  Traffic(Bench& bench, std::vector<FlowSpec> flows, std::vector<unsigned> links, double load);
  void start(Time from, Time until);
  void stop() { until_ = 0; }
  // moves the end of a running generator
  void extend(Time until) { until_ = until; }
  // each link sends only the flows whose index modulo the link count is its own
  void set_partitioned(bool partitioned) { partitioned_ = partitioned; }
  void set_load(double load) { load_ = load; }
  uint64_t sent() const { return sent_; }
  bool fire(Time time, int argument) override;

 private:
  Bench& bench_;
  std::vector<FlowSpec> flows_;
  std::vector<unsigned> links_;
  double load_;
  bool partitioned_ = false;
  Time until_ = 0;
  std::vector<double> credit_;
  std::vector<double> cumulative_;
  std::vector<size_t> next_;
  uint64_t sent_ = 0;
};

}  // namespace tb

#endif
