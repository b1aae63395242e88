// Testbench scoreboard

#include "scoreboard.h"

#include <algorithm>
#include <fstream>
#include <iostream>
#include <sstream>

#include "reset_monitor.h"

namespace tb {

constexpr uint64_t kTickCyclesOrigin = 16;
constexpr Time kWordTime = 32 * kNs;
// The last bit of a frame reaches the release FIFO at most 78 ns after it leaves the partner: six
// rx cycles through the IDDR, the word gather and the write pointer, then five core cycles through
// the two synchronizer stages, the read register and the frame register. A release not taken by
// then was lost, and 100 ns keeps a margin over that sum.
constexpr Time kIngressPath = 100 * kNs;
// An event whose last bit leaves within the six rx cycles before the forwarded clock stops never
// reaches the crossing FIFO, because the IDDR and the word gather need those clock edges.
constexpr Time kRxGather = 24 * kNs;
// cycles from grant_valid to the earliest pop_valid at the arbiter's ports
constexpr uint64_t kEarliestPop = 7;

// a field of a flattened bus
static uint32_t field(const Probe& probe, unsigned lsb, unsigned width) { return probe.field(lsb, width); }

void Histogram::add(Time value) {
  size_t index = size_t(std::max<Time>(value, 0) / bin);
  if (index >= bins.size())
    index = bins.size() - 1;
  ++bins[index];
  ++samples;
  maximum = std::max(maximum, value);
  sum += double(value);
}

void Histogram::print(FILE* out, const char* title) const {
  fprintf(out, "    %s: %llu vectors, mean %.3f us, max %.3f us\n", title, (unsigned long long)samples,
          samples ? sum / double(samples) / kUs : 0.0, double(maximum) / kUs);
  for (size_t index = 0; index < bins.size(); ++index)
    if (bins[index])
      fprintf(out, "      %5.2f-%5.2f us%s %llu\n", double(index * bin) / kUs, double((index + 1) * bin) / kUs,
              index + 1 == bins.size() ? "+" : " ", (unsigned long long)bins[index]);
}

Time Scoreboard::default_watchdog() const { return Time(58594.0 * 16 * double(bench_.core_period())); }

Scoreboard::Scoreboard(Bench& bench) : bench_(bench) {
  watchdog_ = default_watchdog();

  // record unit, stage 4
  retire_kind_ = bench.design("s4_kind");
  retire_match_ = bench.design("s4_match");
  retire_record_ = bench.design("s4_record");
  retire_generation_ = bench.design("s4_generation");
  build_model();

  ingress_up_ = bench.design_all("link_up");
  release_taken_ = bench.design_all("is_release");
  message_drop_ = bench.design_all("message_drop");
  steer_valid_ = bench.design("steer_valid");
  steer_data_ = bench.design("steer_data");
  reset_core_ = bench.design("rst_core");
  now_tick_ = bench.design("now_tick");
  stat_increment_ = bench.design("stat_increment");
  lock_seal_valid_ = bench.design("seal_valid");
  lock_seal_flow_ = bench.design("seal_flow");
  lock_release_valid_ = bench.design("release_valid");
  lock_release_flow_ = bench.design("release_flow");
  lock_seal_slot_ = bench.design("seal_slot");
  lock_done_valid_ = bench.design("done_valid");
  lock_done_slot_ = bench.design("done_slot");
  lock_done_retry_ = bench.design("done_retry");
  lock_seal_retry_ = bench.design("seal_retry");
  pop_valid_ = bench.design("pop_valid");
  pop_tag_ = bench.design("pop_tag");
  pop_flush_ = bench.design("pop_flush");
  readout_valid_ = bench.design("readout_valid");
  readout_first_ = bench.design("readout_first");
  link_grant_ = bench.design("link_grant");
  attach_arbiter();
  next_handle_ = uint32_t(bench.random()() & 0x0FFFFFFF) | 0x10000000;
  for (unsigned link = 0; link < 8; ++link)
    bench.ingress(link).on_sent = [this, link](Time time, const IngressMessage& message) {
      event_left(link, time, message);
    };
  for (unsigned link = 0; link < 4; ++link) {
    bench.egress(link).on_frame = [this, link](const eva::EgressFrame& frame) { vector_arrived(link, frame); };
    bench.egress(link).on_link_state = [this, link](Time time, bool up) {
      ++link_changes_[link];
      model_->egress_link_state(to_ps(time), link, up);
    };
  }

  // slice trace outputs, if the design has them
  trace_valid_ = bench.design_all("trace_event_valid");
  trace_handle_ = bench.design_all("trace_event_handle");
  trace_sequence_ = bench.design_all("trace_event_sequence");
  trace_drop_ = bench.design_all("trace_event_drop");
  trace_timeout_valid_ = bench.design_all("trace_timeout_valid");
  trace_timeout_flow_ = bench.design_all("trace_timeout_flow");
  trace_timeout_dest_ = bench.design_all("trace_timeout_dest");
  if (trace_handle_.size() != trace_valid_.size() || trace_drop_.size() != trace_valid_.size() ||
      trace_timeout_valid_.size() != trace_valid_.size() || trace_timeout_flow_.size() != trace_valid_.size() ||
      trace_timeout_dest_.size() != trace_valid_.size()) {
    fprintf(stderr, "testbench: slice trace outputs incomplete\n");
    exit(3);
  }
  bench.add_core_hook([this](uint64_t cycle, Time time) { core_cycle(cycle, time); });
}

// reference model with the register values so far
void Scoreboard::build_model() {
  eva::ModelConfig config;
  config.core_period_ps = double(bench_.core_period()) / kPs;
  config.watchdog_ps = uint64_t(watchdog_ / kPs);
  config.tick_origin_cycle = tick_origin_;
  config.watchdog_observed = retire_kind_.valid() && retire_match_.valid() && retire_record_.valid() &&
                             retire_generation_.valid();
  config.arrivals_reported = steer_valid_.valid() && steer_data_.valid();
  model_.reset(new eva::Model(config));
  for (unsigned timeout_class = 0; timeout_class < 4; ++timeout_class)
    model_->set_timeout(0, timeout_class, timeouts_[timeout_class]);
  for (unsigned dest = 0; dest < 16; ++dest)
    model_->set_credit_limit(0, dest, 16);
  for (const auto& entry : flows_)
    model_->set_context(entry.first, eva::encode_context(entry.second));
}

void Scoreboard::set_watchdog(Time watchdog) {
  watchdog_ = watchdog;
  model_->set_watchdog(to_ps(bench_.now()), uint64_t(watchdog / kPs));
}

const SentEvent* Scoreboard::sent_event(uint32_t handle) const {
  auto found = events_.find(handle);
  return found == events_.end() ? nullptr : &found->second;
}

uint64_t Scoreboard::resolve_untraced(const std::vector<uint32_t>& handles) {
  uint64_t dropped = 0;
  for (uint32_t handle : handles) {
    auto found = events_.find(handle);
    if (found == events_.end() || traced(handle) || found->second.corrupt || found->second.sent == 0)
      continue;
    found->second.corrupt = true;
    model_->event_lost(handle);
    ++dropped;
  }
  return dropped;
}

void Scoreboard::set_timeout(unsigned timeout_class, uint16_t ticks) {
  timeouts_[timeout_class & 3] = ticks;
  model_->set_timeout(bench_.core_cycle(), timeout_class, ticks);
}

void Scoreboard::set_credit_limit(unsigned dest, unsigned limit) {
  model_->set_credit_limit(to_ps(bench_.now()), dest, limit);
}

// A netlist keeps no internal names, so the status pin that shows every link up stands in
bool Scoreboard::ingress_up(unsigned link) const {
  if (ingress_up_.empty())
    return (bench_.top().status >> 1) & 1;
  return link < ingress_up_.size() && ingress_up_[link].read() != 0;
}

// core reset, tick origin and traces at the end of every core cycle
void Scoreboard::core_cycle(uint64_t cycle, Time time) {
  // registers hold random values until the first reset reaches them, so nothing counts before it
  bool in_reset = reset_core_.valid() && reset_core_.read() != 0;
  if (in_reset)
    core_reset_seen_ = true;
  if (!core_reset_seen_ && reset_core_.valid())
    return;
  if (in_reset && !core_in_reset_) {
    // the registers return to their reset values with the core
    model_->core_reset(cycle, to_ps(time));
    static const uint16_t defaults[4] = {6, 59, 586, 5859};
    for (unsigned timeout_class = 0; timeout_class < 4; ++timeout_class) {
      timeouts_[timeout_class] = defaults[timeout_class];
      model_->set_timeout(cycle, timeout_class, defaults[timeout_class]);
    }
    for (unsigned dest = 0; dest < 16; ++dest)
      model_->set_credit_limit(to_ps(time), dest, 16);
    watchdog_ = default_watchdog();
    model_->set_watchdog(to_ps(time), uint64_t(watchdog_ / kPs));
    if (bench_.options().verbose)
      printf("    core reset asserted at %.3f us\n", double(time) / kUs);
  }
  if (!in_reset && core_in_reset_) {
    if (core_reset_seen_ && core_reset_count_++ > 0) {
      model_->core_reset_end(cycle, to_ps(time));
      if (bench_.options().verbose)
        printf("    core reset released at %.3f us\n", double(time) / kUs);
    }
    tick_origin_ = cycle;
    model_->set_tick_origin(cycle);
    origin_confirmed_ = false;
    rebase_contexts();
  }
  core_in_reset_ = in_reset;

  // the tick origin is exact once now_tick first advances
  if (!in_reset && !origin_confirmed_ && now_tick_.valid() && now_tick_.read() == 1) {
    origin_confirmed_ = true;
    if (cycle - kTickCyclesOrigin != tick_origin_) {
      tick_origin_ = cycle - kTickCyclesOrigin;
      model_->set_tick_origin(tick_origin_);
    }
  }
  watch_releases(time);
  model_->clock(cycle, to_ps(time));
  if (!in_reset)
    watch_arrivals(cycle);
  if (!in_reset)
    trace(cycle, time);
  if (!in_reset)
    watch_locks(cycle);
  if (!in_reset)
    watch_dispatch(cycle, time);
  if (!in_reset)
    watch_retirements(time);
  if (in_reset)
    grants_.reset();
  else
    watch_grants(cycle, time);
  if (!in_reset && stat_increment_.valid())
    for (int word = 0; word < 4; ++word) {
      uint32_t bits = stat_increment_.read_word(word);
      while (bits) {
        unsigned index = unsigned(word) * 32 + unsigned(__builtin_ctz(bits));
        bits &= bits - 1;
        if (index < 110)
          ++stats_[index];
      }
    }
  for (unsigned link = 0; link < ingress_up_.size() && link < 8; ++link) {
    bool up = ingress_up_[link].read() != 0;
    if (ingress_was_up_[link] && !up && !in_reset)
      ++ingress_drops_[link];
    ingress_was_up_[link] = up;
  }
}

void Scoreboard::define_flow(uint32_t flow, const eva::FlowContext& context) {
  flows_[flow] = context;
  model_->set_context(flow, eva::encode_context(context));
  bench_.sram(eva::bank_of(flow)).write_word(eva::context_address(flow), eva::encode_context(context));
}

const eva::FlowContext* Scoreboard::flow(uint32_t flow) const {
  auto found = flows_.find(flow);
  return found == flows_.end() ? nullptr : &found->second;
}

uint32_t Scoreboard::send_event(unsigned link, uint32_t flow, unsigned dest, uint16_t bytes, bool corrupt) {
  SentEvent sent;
  sent.event.flow = flow;
  sent.event.dest = dest;
  sent.event.bytes = bytes;
  sent.event.handle = next_handle_++;
  sent.link = link;
  sent.link_order = link_order_[link]++;
  sent.corrupt = corrupt;
  events_[sent.event.handle] = sent;
  bench_.ingress(link).send_event(sent.event, corrupt);
  ++events_sent_;
  return sent.event.handle;
}

void Scoreboard::event_left(unsigned link, Time time, const IngressMessage& message) {
  bool receivable = !message.corrupt && ingress_up(link) && bench_.ingress(link).clock_running(time + kRxGather);
  if (message.type == eva::FrameType::event) {
    auto found = events_.find(message.event.handle);
    if (found != events_.end()) {
      found->second.sent = time;
      found->second.corrupt = !receivable;
    }
    model_->event_sent(to_ps(time), link, message.event);
    if (!receivable)
      model_->event_lost(message.event.handle);
    else if (link < 8)
      ++events_on_[link];
  } else if (message.type == eva::FrameType::release && !message.corrupt) {
    // A link reset loses a release still on its way to the FIFO, so the model
    // hears of it only when the link writes it there.
    if (link < 8) {
      releases_in_flight_[link].push_back({time, message.release});
      ++releases_intact_;
    }
  }
  if (message.type == eva::FrameType::release && receivable) {
    ++releases_sent_;
    auto found = vector_by_tag_.find(message.release.tag);
    if (found != vector_by_tag_.end()) {
      SeenVector& vector = vectors_[found->second];
      if (vector.release_sent < 0)
        vector.release_sent = time;
      auto lock = locks_.find(message.release.flow);
      if (lock != locks_.end() && lock->second.held && lock->second.tag == message.release.tag &&
          lock->second.released < 0)
        lock->second.released = time;
    }
  }
}

// give the model each release that an ingress link writes into its FIFO, with its send time
void Scoreboard::watch_releases(Time time) {
  for (unsigned link = 0; link < release_taken_.size() && link < 8; ++link) {
    if (!release_taken_[link].read())
      continue;
    auto& in_flight = releases_in_flight_[link];

    // drop releases that the link lost on their way
    while (!in_flight.empty() && time - in_flight.front().first > kIngressPath)
      in_flight.pop_front();

    if (in_flight.empty()) {
      bench_.report().fail(time, Check::release_source,
                           format("ingress link %u took a release that no partner sent in the last %.0f ns",
                                  link, double(kIngressPath) / kNs));
      continue;
    }
    longest_release_path_ = std::max(longest_release_path_, time - in_flight.front().first);
    ++releases_taken_;

    // a release that finds its FIFO full is lost, and its lock stays held
    const eva::ReleaseFields& release = in_flight.front().second;
    if (link < message_drop_.size() && message_drop_[link].read()) {
      ++releases_dropped_;
      model_->release_dropped(to_ps(in_flight.front().first), link, release);
      auto lock = locks_.find(release.flow);
      if (lock != locks_.end() && lock->second.tag == release.tag)
        lock->second.released = -1;
    } else {
      model_->release_sent(to_ps(in_flight.front().first), link, release);
    }
    in_flight.pop_front();
  }
}

void Scoreboard::vector_arrived(unsigned link, const eva::EgressFrame& received) {
  Time header = Time(received.header_ps) * kPs;
  const eva::VectorHeader& head = received.header;

  // A transmit reset cuts the frame on the wire, and the words that the receiver
  // takes after the reset began are no part of it, even when they complete a
  // CRC word. Such a frame is cut, like one that ends in training.
  eva::EgressFrame frame = received;
  Time frame_end = header + Time(4 + head.count) * kWordTime;
  Time reset = bench_.reset_monitor().tx_reset_between(link, header, frame_end + 2 * kWordTime);
  if (!frame.crc_ok && frame.header_problem.empty() && reset >= 0) {
    frame.truncated = true;
    size_t whole_words = size_t(std::max<Time>(reset - header, 0) / kWordTime);
    if (frame.handles.size() + 3 > whole_words)
      frame.handles.resize(whole_words > 3 ? whole_words - 3 : 0);
  }
  model_->vector_seen(frame, link);
  bench_.reset_monitor().egress_header(link, header);

  // frame format
  if (!frame.header_problem.empty()) {
    bench_.report().fail(header, Check::frame, format("egress %u: %s", link, frame.header_problem.c_str()));
    return;
  }
  if (frame.truncated) {
    ++truncated_;
    headers_cut_ += frame.header_cut;
    return;
  }
  if (!frame.crc_ok) {
    bench_.report().fail(header, Check::frame,
                         format("egress %u: vector CRC %08x, expected %08x", link, frame.crc_received,
                                frame.crc_computed));
    return;
  }
  if (eva::link_of(head.dest) != link)
    bench_.report().fail(header, Check::frame, format("egress %u: vector for destination %u", link, head.dest));
  ++by_reason_[unsigned(head.reason) & 3];

  // members against the events sent
  SeenVector seen;
  seen.link = link;
  seen.frame = frame;
  auto stages = stages_.find(head.tag);
  if (stages != stages_.end())
    seen.stages = stages->second;
  uint32_t key = head.flow << 4 | head.dest;
  KeyOrder& order = key_order_[key];
  for (uint32_t handle : frame.handles) {
    auto found = events_.find(handle);
    if (found == events_.end()) {
      bench_.report().fail(header, Check::handle, format("egress %u: unknown handle %08x", link, handle));
      continue;
    }
    SentEvent& sent = found->second;
    if (sent.delivered)
      bench_.report().fail(header, Check::handle, format("egress %u: handle %08x delivered twice", link, handle));
    if (sent.corrupt)
      bench_.report().fail(header, Check::handle,
                           format("egress %u: handle %08x of a corrupted frame delivered", link, handle));
    sent.delivered = true;
    ++events_delivered_;
    if (sent.event.flow != head.flow || sent.event.dest != head.dest)
      bench_.report().fail(header, Check::handle,
                           format("egress %u: handle %08x of flow %05x dest %u in vector of flow %05x dest %u",
                                  link, handle, sent.event.flow, sent.event.dest, head.flow, head.dest));
    seen.last_member = std::max(seen.last_member, sent.sent);

    // members of one key from one link keep their order, the reference model checks the rest
    if (order.seen[sent.link] && sent.link_order < order.link_order[sent.link])
      bench_.report().fail(header, Check::link_order,
                           format("egress %u: flow %05x dest %u handle %08x out of link order", link,
                                  head.flow, head.dest, handle));
    order.seen[sent.link] = true;
    order.link_order[sent.link] = sent.link_order;
  }

  // the header carries the sequence number of the first member
  if (!frame.handles.empty()) {
    auto first = sequence_of_handle_.find(frame.handles.front());
    if (first != sequence_of_handle_.end() && first->second != head.sequence)
      bench_.report().fail(header, Check::sequence,
                           format("egress %u: flow %05x header sequence %u, first member traced with %u", link,
                                  head.flow, head.sequence, first->second));
  }

  // class and limits from the flow context
  const eva::FlowContext* context = flow(head.flow);
  if (context) {
    if (context->flow_class != head.flow_class)
      bench_.report().fail(header, Check::vector_limit,
                           format("egress %u: flow %05x class %s, defined %s", link, head.flow,
                                  eva::to_string(head.flow_class), eva::to_string(context->flow_class)));
    if (head.count > context->count_limit)
      bench_.report().fail(header, Check::vector_limit,
                           format("egress %u: flow %05x vector of %u over limit %u", link, head.flow,
                                  head.count, context->count_limit));
    if (head.reason == eva::SealReason::count && head.count != context->count_limit)
      bench_.report().fail(header, Check::vector_limit,
                           format("egress %u: flow %05x count seal at %u, limit %u", link, head.flow,
                                  head.count, context->count_limit));
  }

  // one vector of an atomic flow at a time
  if (head.flow_class == eva::FlowClass::atomic) {
    LockState& lock = locks_[head.flow];
    if (lock.held && lock.released < 0 && !(watchdog_ > 0 && header - lock.header > watchdog_))
      bench_.report().fail(header, Check::atomic_order,
                           format("egress %u: atomic flow %05x vector %08x before release of %08x", link,
                                  head.flow, head.tag, lock.tag));
    lock.held = true;
    lock.tag = head.tag;
    lock.header = header;
    lock.released = -1;
  }

  if (seen.last_member > 0)
    latency_.add(header - seen.last_member);
  vector_by_tag_[head.tag] = vectors_.size();
  vectors_.push_back(seen);
  answer(link, frame);
}

// the worker answers with one release, on a link of its choice
void Scoreboard::answer(unsigned link, const eva::EgressFrame& frame) {
  if (!worker_.enabled)
    return;
  std::uniform_real_distribution<double> chance(0, 1);
  WorkerAnswer answer;
  answer.send = !(chance(bench_.random()) < worker_.drop);
  answer.copies = chance(bench_.random()) < worker_.duplicate ? 2 : 1;
  answer.delay = worker_.delay;
  if (chance(bench_.random()) < worker_.late)
    answer.delay += worker_.late_delay;
  if (worker_.rule)
    worker_.rule(frame.header, answer);
  if (!answer.send)
    return;
  eva::ReleaseFields release;
  release.flow = frame.header.flow;
  release.dest = frame.header.dest;
  release.tag = frame.header.tag;
  unsigned preferred = worker_.link >= 0 ? unsigned(worker_.link) : (frame.header.tag + link) % 8;
  if (answer.hold) {
    for (int copy = 0; copy < answer.copies; ++copy)
      held_.push_back({preferred, release});
    return;
  }
  Time when = std::max(bench_.now() + answer.delay, worker_.hold_until);
  for (int copy = 0; copy < answer.copies; ++copy)
    bench_.at(when + copy * 300 * kNs, [this, preferred, release]() { send_release(preferred, release); });
}

// the worker uses a link that is up when the release goes out
void Scoreboard::send_release(unsigned preferred, const eva::ReleaseFields& release) {
  unsigned target = preferred;
  for (unsigned step = 0; step < 8; ++step)
    if (int((preferred + step) % 8) != worker_.avoid_link && ingress_up((preferred + step) % 8) &&
        bench_.ingress((preferred + step) % 8).clock_running(bench_.now())) {
      target = (preferred + step) % 8;
      break;
    }
  bench_.ingress(target).send_release(release);
}

void Scoreboard::release_held() {
  for (const auto& entry : held_)
    send_release(entry.first, entry.second);
  held_.clear();
}

void Scoreboard::release_held(const std::function<bool(uint32_t flow)>& chosen) {
  std::vector<std::pair<unsigned, eva::ReleaseFields>> kept;
  for (const auto& entry : held_)
    if (chosen(entry.second.flow))
      send_release(entry.first, entry.second);
    else
      kept.push_back(entry);
  held_.swap(kept);
}

std::vector<const SeenVector*> Scoreboard::vectors_of(uint32_t flow) const {
  std::vector<const SeenVector*> found;
  for (const SeenVector& vector : vectors_)
    if (vector.frame.header.flow == flow)
      found.push_back(&vector);
  return found;
}

// number each event in the order in which flow steering passes it to its bank
void Scoreboard::watch_arrivals(uint64_t cycle) {
  if (!steer_valid_.valid() || !steer_data_.valid())
    return;
  unsigned valid = unsigned(steer_valid_.read());
  for (unsigned bank = 0; bank < 2; ++bank)
    if ((valid >> bank) & 1)
      model_->event_arrived(cycle, bank, field(steer_data_, 72 * bank, 32));
}

// grants and read-out starts per slice, and lock decisions per flow
void Scoreboard::watch_dispatch(uint64_t cycle, Time time) {
  if (link_grant_.valid())
    for (unsigned link = 0; link < 4; ++link)
      if ((link_grant_.read() >> link) & 1)
        last_grant_[link] = time;
  if (pop_valid_.valid() && pop_tag_.valid() && pop_flush_.valid()) {
    unsigned pops = unsigned(pop_valid_.read());
    for (unsigned slice = 0; slice < 4; ++slice)
      if ((pops >> slice) & 1) {
        uint32_t tag = field(pop_tag_, 32 * slice, 32);
        VectorStages& stages = stages_[tag];
        stages.grant = time;
        stages.slice = slice;
        if (!((pop_flush_.read() >> slice) & 1))
          readout_queue_[slice].push_back(tag);
      }
  }
  if (readout_valid_.valid() && readout_first_.valid()) {
    unsigned starts = unsigned(readout_valid_.read() & readout_first_.read());
    for (unsigned slice = 0; slice < 4; ++slice)
      if (((starts >> slice) & 1) && !readout_queue_[slice].empty()) {
        stages_[readout_queue_[slice].front()].readout = time;
        readout_queue_[slice].pop_front();
      }
  }
  if (lock_seal_slot_.valid() && lock_done_valid_.valid() && lock_seal_valid_.valid()) {
    unsigned taken = unsigned(lock_seal_valid_.read());
    unsigned done = unsigned(lock_done_valid_.read());
    unsigned retried = lock_done_retry_.valid() ? unsigned(lock_done_retry_.read()) : 0;
    for (unsigned slice = 0; slice < 4; ++slice) {
      // A retry goes only to the head of a wait list, so it marks the vector
      // of its slot as having joined one. The vector keeps waiting.
      if ((done >> slice) & 1 && (retried >> slice) & 1) {
        ++lock_retries_;
        model_->lock_retry(cycle, slice, field(lock_done_slot_, 11 * slice, 11));
      } else if ((done >> slice) & 1) {
        uint32_t slot = field(lock_done_slot_, 11 * slice, 11);
        auto request = lock_requests_.find(slice << 11 | slot);
        if (request != lock_requests_.end()) {
          lock_decisions_[request->second.first].push_back({request->second.second, time});
          lock_requests_.erase(request);
        }
      }
      // a seal sent again after a retry belongs to the vector already waiting
      bool resent = lock_seal_retry_.valid() && (lock_seal_retry_.read() >> slice) & 1;
      if ((taken >> slice) & 1 && !resent) {
        uint32_t slot = field(lock_seal_slot_, 11 * slice, 11);
        uint32_t flow = field(lock_seal_flow_, 20 * slice, 20);
        lock_requests_[slice << 11 | slot] = {flow, time};
        model_->lock_request(cycle, slice, flow, slot);
      }
    }
  }
}

// A watchdog visit that matches at stage 4 retires its record in that cycle
void Scoreboard::watch_retirements(Time time) {
  constexpr uint64_t kSweepKind = 6;
  if (!retire_kind_.valid() || retire_kind_.read() != kSweepKind || !retire_match_.read())
    return;
  uint32_t tag = uint32_t(retire_generation_.read()) << 11 | uint32_t(retire_record_.read() & 0x7FF);
  auto stages = stages_.find(tag);
  uint64_t pop_ps = stages != stages_.end() && stages->second.grant >= 0 ? to_ps(stages->second.grant) : 0;
  ++watchdog_retirements_;
  if (bench_.options().verbose)
    printf("    watchdog retired tag %08x at %.3f us\n", tag, double(time) / kUs);
  model_->watchdog_retired(to_ps(time), tag, pop_ps);
}

// Stages of the slow vectors: reference at the pins, commit or seal in the slice, lock decision,
// grant, first read-out beat and header at the pins
void Scoreboard::print_stages(FILE* out, Time threshold, unsigned limit) const {
  std::unordered_map<uint32_t, const SeenVector*> by_tag;
  for (const SeenVector& vector : vectors_)
    by_tag[vector.frame.header.tag] = &vector;
  unsigned printed = 0;
  for (const eva::VectorRecord& vector : model_->vectors()) {
    if (vector.state != eva::VectorState::dispatched || vector.truncated)
      continue;
    if (Time(vector.latency_ps) * kPs < threshold)
      continue;
    if (vector.latency_category == eva::LatencyCategory::contended ||
        vector.latency_category == eva::LatencyCategory::weighted)
      continue;
    if (printed++ >= limit)
      break;
    auto seen = by_tag.find(vector.tag);
    Time reference = Time(vector.reference_ps) * kPs;
    Time seal = Time(vector.seal_ps) * kPs;
    fprintf(out, "    stages of vector flow %05x dest %u %s seq %u, %zu members, sealed by %s, latency %.3f us (%s, "
            "behind %u older frames)\n", vector.flow, vector.dest, eva::to_string(vector.flow_class), vector.sequence,
            vector.handles.size(), eva::to_string(vector.reason), double(vector.latency_ps) / 1e6,
            eva::to_string(vector.latency_category), vector.frames_ahead);
    fprintf(out, "      %s at the pins %.3f us\n", vector.reason == eva::SealReason::timeout ? "deadline" : "last member",
            double(reference) / kUs);
    if (vector.reason != eva::SealReason::timeout && !vector.handles.empty()) {
      auto commit = commit_time_.find(vector.handles.back());
      if (commit != commit_time_.end())
        fprintf(out, "      last member committed in slice %u: +%.3f us (ingress, steering, context, slot stage)\n",
                vector.slice, double(commit->second - reference) / kUs);
    }
    fprintf(out, "      sealed at the slot stage: +%.3f us\n", double(seal - reference) / kUs);
    auto decisions = lock_decisions_.find(vector.flow);
    if (vector.flow_class == eva::FlowClass::atomic && decisions != lock_decisions_.end())
      for (const auto& decision : decisions->second)
        if (decision.first >= seal && decision.first < seal + 2 * kUs)
          fprintf(out, "      at the lock table +%.3f us, lock given +%.3f us\n",
                  double(decision.first - reference) / kUs, double(decision.second - reference) / kUs);
    if (seen != by_tag.end()) {
      const VectorStages& stages = seen->second->stages;
      if (stages.grant >= 0)
        fprintf(out, "      granted from slice %u: +%.3f us\n", stages.slice, double(stages.grant - reference) / kUs);
      if (stages.readout >= 0)
        fprintf(out, "      first read-out beat: +%.3f us\n", double(stages.readout - reference) / kUs);
    }
    fprintf(out, "      header at the pins: +%.3f us\n", double(vector.latency_ps) / 1e6);

    // the frames of the same link that started while it waited
    for (const SeenVector& other : vectors_) {
      Time header = Time(other.frame.header_ps) * kPs;
      if (other.link != eva::link_of(vector.dest) || header < reference - 2 * kUs ||
          header >= Time(vector.header_ps) * kPs)
        continue;
      fprintf(out, "        link %u frame ahead: dest %u, %zu members, header +%.3f us, granted %+.3f us", other.link,
              other.frame.header.dest, other.frame.handles.size(), double(header - reference) / kUs,
              other.stages.grant >= 0 ? double(other.stages.grant - reference) / kUs : 0.0);

      // the model's record of the frame ahead, to compare its path with the vector's own
      for (const eva::VectorRecord& ahead : model_->vectors())
        if (ahead.tag == other.frame.header.tag && ahead.state == eva::VectorState::dispatched &&
            ahead.header_ps == other.frame.header_ps) {
          fprintf(out, ", flow %05x slice %u sealed by %s at cycle %llu (%+lld cycles), its %s %+.3f us",
                  ahead.flow, ahead.slice, eva::to_string(ahead.reason), (unsigned long long)ahead.seal_cycle,
                  (long long)(int64_t(ahead.seal_cycle) - int64_t(vector.seal_cycle)),
                  ahead.reason == eva::SealReason::timeout ? "deadline" : "last member",
                  double(Time(ahead.reference_ps) * kPs - reference) / kUs);
          break;
        }
      fprintf(out, "\n");
    }
  }
}

// pair each lock table seal with a release of its flow within 8 cycles, either order
void Scoreboard::watch_locks(uint64_t cycle) {
  constexpr uint64_t kWindow = 8;
  if (!lock_seal_valid_.valid() || !lock_release_valid_.valid())
    return;
  unsigned taken = unsigned(lock_seal_valid_.read());
  for (unsigned slice = 0; slice < 4; ++slice)
    if ((taken >> slice) & 1) {
      uint32_t flow = uint32_t((lock_seal_flow_.read_word(int(20 * slice / 32)) |
                                (uint64_t(lock_seal_flow_.read_word(int(20 * slice / 32) + 1)) << 32)) >>
                               (20 * slice % 32)) & 0xFFFFF;
      last_seal_cycle_[flow] = cycle;
      auto release = last_release_cycle_.find(flow);
      if (release != last_release_cycle_.end() && cycle - release->second <= kWindow) {
        ++close_lock_pairs_;
        ++lock_offsets_[int(cycle - release->second)];
      }
    }
  if (lock_release_valid_.read()) {
    uint32_t flow = uint32_t(lock_release_flow_.read());

    // a seal of the same flow that arrives in the same cycle enters the pipeline after the release
    unsigned waiting = unsigned(lock_seal_valid_.read());
    for (unsigned slice = 0; slice < 4; ++slice)
      if (((waiting >> slice) & 1) && field(lock_seal_flow_, 20 * slice, 20) == flow)
        ++lock_seal_waiting_;
    last_release_cycle_[flow] = cycle;
    auto seal = last_seal_cycle_.find(flow);
    if (seal != last_seal_cycle_.end() && cycle - seal->second <= kWindow) {
      ++close_lock_pairs_;
      ++lock_offsets_[-int(cycle - seal->second)];
    }
  }
}

// sample the trace outputs of every slice at the end of each core cycle
void Scoreboard::trace(uint64_t cycle, Time time) {
  (void)cycle;
  (void)time;
  for (size_t slice = 0; slice < trace_valid_.size(); ++slice) {
    if (trace_timeout_valid_[slice].read()) {
      ++trace_timeouts_;
      if (bench_.options().verbose)
        printf("    timeout seal in slice %zu of flow %05x dest %u at cycle %llu\n", slice,
               unsigned(trace_timeout_flow_[slice].read()), unsigned(trace_timeout_dest_[slice].read()),
               (unsigned long long)cycle);
      model_->trace_timeout(cycle, unsigned(slice), uint32_t(trace_timeout_flow_[slice].read()),
                            unsigned(trace_timeout_dest_[slice].read()));
    }
    if (trace_valid_[slice].read()) {
      ++trace_events_;
      unsigned drop = unsigned(trace_drop_[slice].read());
      uint32_t handle = uint32_t(trace_handle_[slice].read());
      if (drop) {
        ++trace_drops_;
        dropped_[handle] = drop;
      }
      commit_time_[handle] = time;
      traced_.insert(handle);
      model_->trace_event(cycle, unsigned(slice), handle, drop,
                          slice < trace_sequence_.size() ? int(trace_sequence_[slice].read()) : -1);
      auto event = events_.find(handle);
      if (event != events_.end())
        ++committed_[event->second.event.flow];

      // sequence numbers rise in arrival order within each key
      auto found = events_.find(handle);
      if (found != events_.end() && slice < trace_sequence_.size()) {
        uint16_t sequence = uint16_t(trace_sequence_[slice].read());
        const eva::EventFields& event = found->second.event;
        sequences_[event.flow].push_back(sequence);
        sequence_of_handle_[handle] = sequence;
        uint32_t key = event.flow << 4 | event.dest;

        // commits of one key in neighbouring slots of two cycles, across a count seal or not
        const eva::FlowContext* context = flow(event.flow);
        if (!drop && context) {
          auto& commits = key_commits_[key];
          if (commits.second > 0 && commits.first + 2 == cycle) {
            ++back_to_back_;
            if (commits.second % context->count_limit == 0)
              ++back_to_back_seal_;
          }
          commits.first = cycle;
          ++commits.second;
        }
        auto last = last_sequence_of_key_.find(key);
        if (last != last_sequence_of_key_.end() && int16_t(sequence - last->second) <= 0)
          bench_.report().fail(time, Check::sequence,
                               format("slice %zu: flow %05x dest %u sequence %u after %u", slice, event.flow,
                                      event.dest, sequence, last->second));
        last_sequence_of_key_[key] = sequence;
      }
    }
  }
}

std::vector<SentEvent> Scoreboard::undelivered(Time sent_before) const {
  std::vector<SentEvent> missing;
  for (const auto& entry : events_)
    if (!entry.second.delivered && !entry.second.corrupt && entry.second.sent > 0 && entry.second.sent < sent_before)
      missing.push_back(entry.second);
  return missing;
}

void Scoreboard::finish() {
  if (finished_)
    return;
  finished_ = true;
  // The checks of the reference model need the commits of the slices, which no pin shows. A netlist
  // run that matches the pins of an RTL run of the same seed takes over that run's failures instead.
  if (trace_valid_.empty()) {
    if (!bench_.options().pin_reference.empty())
      match_pin_record(bench_.options().pin_reference);
    else
      bench_.report().fail(bench_.now(), Check::cannot_run,
                           "reference model and port reset assertions cannot run, the design has no "
                           "slice trace outputs");
    return;
  }
  // the port reset assertions need their signals
  if (!bench_.reset_monitor().complete())
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         "reset assertions cannot run, the design has no " +
                             bench_.reset_monitor().missing());

  // the model's numbering and drops need the steering output, the lock decisions and the FIFO drops
  if (!steer_valid_.valid() || !steer_data_.valid())
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         "sequence numbers cannot be checked, flow steering's output is not visible");
  if (!lock_seal_valid_.valid() || !lock_seal_slot_.valid() || !lock_done_valid_.valid() || !lock_done_slot_.valid() ||
      !lock_done_retry_.valid() || !lock_seal_retry_.valid())
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         "lock table decisions cannot be modelled, its seal and decision ports are not visible");
  if (message_drop_.size() != release_taken_.size() || release_taken_.size() != 8)
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         "release drops cannot be modelled, the ingress FIFO drops are not visible");
  // a retry goes only to a vector that joined a wait list, at most two to each
  if (core_reset_count_ <= 1 && has_stats() && lock_retries_ > 2 * stat(102))
    bench_.report().fail(bench_.now(), Check::counter,
                         format("%llu seals counted as joining a wait list, but %llu retries seen",
                                (unsigned long long)stat(102), (unsigned long long)lock_retries_));

  // a watchdog retirement that cannot be tied to its record leaves the window unchecked
  if (!model_->config().watchdog_observed && stat(106))
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         "watchdog retirements happened, but the record unit's stage 4 is not visible");
  model_->finish(to_ps(bench_.now()));
  std::ostringstream summary;
  model_->print_summary(summary);
  std::istringstream lines(summary.str());
  std::string line;
  while (std::getline(lines, line))
    printf("    %s\n", line.c_str());
  print_stages(stdout, 1800 * kNs, 5);
  if (!model_->passed())
    for (const eva::ModelError& error : model_->listed_errors())
      bench_.report().fail(Time(error.ps) * kPs, "model." + std::string(eva::to_string(error.kind)),
                           format("reference model %s: %s", eva::to_string(error.kind), error.message.c_str()));
  finish_grants();
  if (!bench_.options().pin_record.empty())
    write_pin_record(bench_.options().pin_record);
  fflush(stdout);
}

// DispatchRegisters

void DispatchRegisters::attach(Bench& bench, const std::string& beside) {
  auto port = [&](const char* name) {
    std::vector<Probe> found = bench.design_all(name, beside);
    return found.size() == 1 ? found.front() : Probe();
  };
  weighted_ = port("dispatch_weighted");
  guard_ = port("dispatch_guard");
  strict_ = port("dispatch_strict");
  weight_ = port("dispatch_weight");
  found_ = unsigned(weighted_.valid()) + unsigned(guard_.valid()) + unsigned(strict_.valid()) +
           unsigned(weight_.valid());
  from_design_ = found_ == 4;
}

void DispatchRegisters::read(eva::ArbiterPorts& ports) const {
  if (!from_design_) {
    ports.dispatch_weighted = weighted;
    ports.dispatch_strict = strict;
    std::copy(guard, guard + 4, ports.dispatch_guard);
    std::copy(weight, weight + 16, ports.dispatch_weight);
    return;
  }
  ports.dispatch_weighted = unsigned(weighted_.read()) & 0xF;
  ports.dispatch_strict = unsigned(strict_.read()) & 0xFFFF;
  for (unsigned link = 0; link < 4; ++link)
    ports.dispatch_guard[link] = uint8_t(field(guard_, 6 * link, 6));
  for (unsigned dest = 0; dest < 16; ++dest)
    ports.dispatch_weight[dest] = uint8_t(field(weight_, 8 * dest, 8));
}

// The arbiter's ports are taken from the scope of its link_grant output. Its heads are the slices'
// outputs and its link_up is egress_up, wired straight to its ports, because the slices and the ingress
// links have ports of the same names.
void Scoreboard::attach_arbiter() {
  auto port = [this](const char* name) {
    std::vector<Probe> found = bench_.design_all(name, "link_grant");
    if (found.size() == 1)
      return found.front();
    arbiter_missing_ += arbiter_missing_.empty() ? name : std::string(", ") + name;
    return Probe();
  };
  slice_head_valid_ = bench_.design_all("head_valid", "trace_event_valid");
  slice_head_tick_ = bench_.design_all("head_tick", "trace_event_valid");
  if (slice_head_valid_.size() != 4 || slice_head_tick_.size() != 4)
    arbiter_missing_ += std::string(arbiter_missing_.empty() ? "" : ", ") + "head_valid and head_tick of 4 slices";
  arbiter_link_up_ = bench_.design("egress_up");
  if (!arbiter_link_up_.valid())
    arbiter_missing_ += std::string(arbiter_missing_.empty() ? "" : ", ") + "egress_up";
  arbiter_outstanding_ = port("outstanding");
  arbiter_credit_limit_ = port("credit_limit");
  arbiter_pop_valid_ = port("pop_valid");
  arbiter_pop_flush_ = port("pop_flush");
  arbiter_pop_dest_ = port("pop_dest");
  arbiter_pop_count_ = port("pop_count");
  arbiter_grant_valid_ = port("grant_valid");
  arbiter_grant_dest_ = port("grant_dest");
  arbiter_grant_link_ = port("grant_link");
  arbiter_grant_flush_ = port("grant_flush");
  dispatch_registers_.attach(bench_, "link_grant");
  std::vector<Probe> increments = bench_.design_all("class_increment", "link_grant");
  if (increments.size() == 1)
    class_increment_ = increments.front();

  // an arbiter of the second release must show its register ports
  if (dispatch_registers_.partial() || (class_increment_.valid() && !dispatch_registers_.from_design()))
    arbiter_missing_ += std::string(arbiter_missing_.empty() ? "" : ", ") + "dispatch register ports";
}

// the arbiter's ports of this core cycle, for the grant rule
void Scoreboard::watch_grants(uint64_t cycle, Time time) {
  if (!arbiter_missing_.empty())
    return;
  eva::ArbiterPorts ports;
  for (unsigned slice = 0; slice < 4; ++slice) {
    ports.head_valid |= (slice_head_valid_[slice].read() & 0xFFFF) << (16 * slice);
    for (unsigned word = 0; word < 8; ++word) {
      uint32_t ticks = slice_head_tick_[slice].read_word(int(word));
      ports.head_tick[16 * slice + 2 * word] = uint16_t(ticks);
      ports.head_tick[16 * slice + 2 * word + 1] = uint16_t(ticks >> 16);
    }
  }
  ports.link_up = unsigned(arbiter_link_up_.read()) & 0xF;
  for (unsigned dest = 0; dest < 16; ++dest) {
    ports.outstanding[dest] = uint16_t(field(arbiter_outstanding_, 12 * dest, 12));
    ports.credit_limit[dest] = uint8_t(field(arbiter_credit_limit_, 8 * dest, 8));
  }
  ports.pop_valid = unsigned(arbiter_pop_valid_.read()) & 0xF;
  ports.pop_flush = unsigned(arbiter_pop_flush_.read()) & 0xF;
  for (unsigned slice = 0; slice < 4; ++slice) {
    ports.pop_dest[slice] = uint8_t(field(arbiter_pop_dest_, 4 * slice, 4));
    ports.pop_count[slice] = uint8_t(field(arbiter_pop_count_, 6 * slice, 6));
  }
  ports.grant_valid = unsigned(arbiter_grant_valid_.read()) & 0xF;
  ports.grant_dest = unsigned(arbiter_grant_dest_.read()) & 0xF;
  ports.grant_link = unsigned(arbiter_grant_link_.read()) & 3;
  ports.grant_flush = arbiter_grant_flush_.read() & 1;
  dispatch_registers_.read(ports);
  grants_.cycle(cycle, to_ps(time), ports);

  // the pin checks of oldest-first order and latency leave out the vectors of a weighted link
  unsigned changed = (ports.dispatch_weighted ^ weighted_links_) & 0xF;
  for (unsigned link = 0; link < 4; ++link)
    if ((changed >> link) & 1)
      model_->set_link_weighted(to_ps(time), link, (ports.dispatch_weighted >> link) & 1);
  weighted_links_ = ports.dispatch_weighted & 0xF;

  if (class_increment_.valid()) {
    uint64_t pulses = class_increment_.read() & 0xFFFF;
    for (unsigned bit = 0; bit < 16; ++bit)
      class_counts_[bit] += (pulses >> bit) & 1;
  }
}

void Scoreboard::finish_grants() {
  if (!arbiter_missing_.empty()) {
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         "the grant rule cannot be checked, the dispatch arbiter shows no " +
                             arbiter_missing_);
    return;
  }
  std::ostringstream summary;
  grants_.print_summary(summary);
  std::istringstream lines(summary.str());
  std::string line;
  while (std::getline(lines, line))
    printf("    %s\n", line.c_str());
  printf("    grant rule: %s\n", dispatch_registers_.from_design()
                                    ? "mode, guard, strict bits and weights from the arbiter's ports"
                                    : "the arbiter has no dispatch register ports, so every link is oldest-first");
  for (const eva::GrantError& error : grants_.listed_errors())
    bench_.report().fail(Time(error.ps) * kPs, Check::grant_rule, "grant rule: " + error.message);

  // Only heads that joined 2^15 ticks or more apart leave a grant undecided, so a scenario must say why it has them.
  const eva::GrantSummary& grants = grants_.summary();
  if (grants_.undecided_failed())
    bench_.report().fail(bench_.now(), Check::grant_rule,
                         format("grant rule: %llu undecided grants, whose eligible heads joined 2^15 "
                                "ticks or more apart, and the scenario does not expect them",
                                (unsigned long long)grants.undecided));

  // The slice's grant path gives pop_valid 7 or more cycles after the grant, which the weighted pipeline model
  // takes as the earliest pop.
  if (grants.pops && grants.pop_delay_min < kEarliestPop)
    bench_.report().fail(bench_.now(), Check::grant_rule,
                         format("grant rule: a pop_valid came %llu cycles after its grant, before the "
                                "%llu cycles of the slice's grant path",
                                (unsigned long long)grants.pop_delay_min,
                                (unsigned long long)kEarliestPop));
  if (grants_.summary().errors > grants_.listed_errors().size())
    bench_.report().fail(bench_.now(), Check::grant_rule,
                         format("grant rule: %llu more differing grants",
                                (unsigned long long)(grants_.summary().errors -
                                                     grants_.listed_errors().size())));
}

// one vector as the egress pins showed it
std::string Scoreboard::pin_line(const SeenVector& vector) const {
  const eva::VectorHeader& head = vector.frame.header;
  std::string line = format("vector %u %llu %u %u %u %05x %u %08x %u", vector.link,
                            (unsigned long long)vector.frame.header_ps, head.dest, head.count,
                            unsigned(head.flow_class), head.flow, head.sequence, head.tag, unsigned(head.reason));
  for (uint32_t handle : vector.frame.handles)
    line += format(" %08x", handle);
  return line;
}

void Scoreboard::write_pin_record(const std::string& path) {
  FILE* file = fopen(path.c_str(), "w");
  if (!file) {
    bench_.report().fail(bench_.now(), Check::cannot_run, "cannot write the pin record " + path);
    return;
  }
  fprintf(file, "seed %llu events %llu\n", (unsigned long long)bench_.options().seed,
          (unsigned long long)events_sent_);
  for (const SeenVector& vector : vectors_)
    fprintf(file, "%s\n", pin_line(vector).c_str());
  for (const Failure& failure : bench_.report().listed())
    fprintf(file, "failure %lld %s %s\n", (long long)failure.time, failure.kind.c_str(), failure.message.c_str());
  for (const auto& kind : bench_.report().kinds())
    fprintf(file, "kind %s %llu\n", kind.first.c_str(), (unsigned long long)kind.second);
  fprintf(file, "failures %llu\n", (unsigned long long)bench_.report().failures());
  fclose(file);
  printf("    pin record of %zu vectors and %llu failures written to %s\n", vectors_.size(),
         (unsigned long long)bench_.report().failures(), path.c_str());
}

// The netlist must show exactly the vectors of the RTL run, to the picosecond, and then has its failures.
void Scoreboard::match_pin_record(const std::string& path) {
  std::ifstream file(path);
  if (!file) {
    bench_.report().fail(bench_.now(), Check::cannot_run, "cannot read the pin record " + path);
    return;
  }
  std::vector<std::string> vectors;
  std::vector<Failure> failures;
  std::map<std::string, uint64_t> kinds;
  std::string header;
  uint64_t failure_count = 0;
  bool complete = false;
  std::string line;
  while (std::getline(file, line)) {
    if (line.compare(0, 7, "vector ") == 0) {
      vectors.push_back(line);
    } else if (line.compare(0, 8, "failure ") == 0) {
      std::istringstream fields(line.substr(8));
      Failure failure;
      long long time = 0;
      fields >> time >> failure.kind;
      std::getline(fields, failure.message);
      failure.time = Time(time);
      failure.message = failure.message.empty() ? "" : failure.message.substr(1);
      failures.push_back(failure);
    } else if (line.compare(0, 5, "kind ") == 0) {
      std::istringstream fields(line.substr(5));
      std::string kind;
      uint64_t count = 0;
      fields >> kind >> count;
      kinds[kind] = count;
    } else if (line.compare(0, 9, "failures ") == 0) {
      failure_count = strtoull(line.c_str() + 9, nullptr, 10);
      complete = true;
    } else if (line.compare(0, 5, "seed ") == 0) {
      header = line;
    } else {
      bench_.report().fail(bench_.now(), Check::cannot_run, "pin record " + path + ": line not understood: " + line);
      return;
    }
  }
  std::string expected_header = format("seed %llu events %llu", (unsigned long long)bench_.options().seed,
                                       (unsigned long long)events_sent_);
  if (!complete || header != expected_header) {
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         format("pin record %s is incomplete or from other stimulus (%s, this run %s)",
                                path.c_str(), header.c_str(), expected_header.c_str()));
    return;
  }

  // vectors in the order they arrived
  size_t common = std::min(vectors.size(), vectors_.size());
  for (size_t index = 0; index < common; ++index)
    if (pin_line(vectors_[index]) != vectors[index]) {
      bench_.report().fail(bench_.now(), Check::pin_record,
                           format("vector %zu differs from the RTL run: %s, RTL %s", index,
                                  pin_line(vectors_[index]).c_str(), vectors[index].c_str()));
      return;
    }
  if (vectors.size() != vectors_.size()) {
    bench_.report().fail(bench_.now(), Check::pin_record,
                         format("%zu vectors at the pins, the RTL run had %zu", vectors_.size(),
                                vectors.size()));
    return;
  }
  printf("    all %zu vectors match the RTL run to the picosecond, which had %llu failures\n", vectors_.size(),
         (unsigned long long)failure_count);
  for (const Failure& failure : failures) {
    bench_.report().fail(failure.time, failure.kind, "RTL run: " + failure.message);
    if (kinds[failure.kind])
      --kinds[failure.kind];
  }
  for (const auto& kind : kinds)
    if (kind.second)
      bench_.report().fail(bench_.now(), kind.first,
                           format("RTL run: %llu failures more", (unsigned long long)kind.second));
}

// The check bits hold, the limits are unchanged and the sequence has advanced once
// for every event that reached a slice
// The SRAM keeps its contents through a core reset, and an event in flight at the
// reset may have advanced its flow's sequence without reaching a slice, so every
// flow restarts from the word in the SRAM model.
void Scoreboard::rebase_contexts() {
  for (auto& entry : flows_) {
    uint32_t flow = entry.first;
    uint64_t word = bench_.sram(eva::bank_of(flow)).read_word(eva::context_address(flow));
    eva::FlowContext stored;
    if (eva::decode_context(word, stored))
      entry.second.sequence = stored.sequence;
    model_->set_context_after_reset(flow, eva::encode_context(entry.second));
    committed_[flow] = 0;
    sequences_[flow].clear();
    for (unsigned dest = 0; dest < 16; ++dest)
      last_sequence_of_key_.erase(flow << 4 | dest);
  }
}

// every flow's committed sequence numbers form one run from its initial number
void Scoreboard::check_sequences() {
  unsigned reported = 0;
  for (auto& entry : sequences_) {
    const eva::FlowContext* context = flow(entry.first);
    if (!context)
      continue;
    std::vector<uint16_t> offsets;
    for (uint16_t sequence : entry.second)
      offsets.push_back(uint16_t(sequence - context->sequence));
    std::sort(offsets.begin(), offsets.end());

    // A flow of 2^16 events or more wraps its sequence, so each offset then occurs once per lap.
    size_t laps = offsets.size() >> 16;
    size_t rest = offsets.size() & 0xFFFF;
    for (size_t index = 0; index < offsets.size(); ++index) {
      size_t expected = index < rest * (laps + 1) ? index / (laps + 1) : rest + (index - rest * (laps + 1)) / laps;
      if (offsets[index] != expected) {
        if (reported++ < 5)
          bench_.report().fail(bench_.now(), Check::sequence,
                               format("flow %05x: committed sequence numbers are not one run, "
                                      "offset %u at position %zu", entry.first, offsets[index], index));
        break;
      }
    }
  }
}

void Scoreboard::check_contexts() {
  // Without the traces, an event counts as committed once it is delivered, which holds when no
  // committed event is flushed or lost.
  std::unordered_map<uint32_t, unsigned> advance;
  if (trace_valid_.empty()) {
    check_runs_at_pins();
    for (const auto& entry : events_)
      if (entry.second.delivered)
        ++advance[entry.second.event.flow];
  } else {
    if (trace_sequence_.size() != trace_valid_.size())
      bench_.report().fail(bench_.now(), Check::cannot_run,
                           "slices have no trace_event_sequence output, the sequence checks cannot run");
    else
      check_sequences();
    advance = committed_;
  }

  unsigned reported = 0;
  for (const auto& entry : flows_) {
    uint32_t flow = entry.first;
    uint64_t word = bench_.sram(eva::bank_of(flow)).read_word(eva::context_address(flow));
    eva::FlowContext stored;
    bool check_ok = eva::decode_context(word, stored);
    uint16_t expected = uint16_t(entry.second.sequence + advance[flow]);
    bool limits_ok = stored.flow_class == entry.second.flow_class && stored.count_limit == entry.second.count_limit &&
                     stored.byte_limit_kib == entry.second.byte_limit_kib &&
                     stored.timeout_class == entry.second.timeout_class;
    if ((!check_ok || !limits_ok || stored.sequence != expected) && reported++ < 5)
      bench_.report().fail(bench_.now(), Check::sequence,
                           format("flow %05x context %09llx in SRAM %c: check %s, limits %s, sequence %u, "
                                  "expected %u", flow, (unsigned long long)word, 'A' + eva::bank_of(flow),
                                  check_ok ? "good" : "bad", limits_ok ? "kept" : "changed",
                                  stored.sequence, expected));
  }
}

// The vectors of a flow with one destination carry its sequence numbers in one run from its first, which
// stands in for the traced sequence numbers on a netlist.
void Scoreboard::check_runs_at_pins() {
  unsigned reported = 0;
  std::unordered_map<uint32_t, std::vector<std::pair<uint16_t, uint16_t>>> runs;
  std::unordered_map<uint32_t, std::unordered_set<unsigned>> dests;
  for (const SeenVector& vector : vectors_) {
    const eva::VectorHeader& head = vector.frame.header;
    auto found = flows_.find(head.flow);
    if (found == flows_.end())
      continue;
    uint16_t offset = uint16_t(head.sequence - found->second.sequence);
    runs[head.flow].push_back({offset, uint16_t(vector.frame.handles.size())});
    dests[head.flow].insert(head.dest);
  }
  for (auto& entry : runs) {
    if (dests[entry.first].size() != 1) {
      if (reported++ < 5)
        bench_.report().fail(bench_.now(), Check::cannot_run,
                             format("flow %05x has vectors for %zu destinations, so its sequence run "
                                    "cannot be checked at the pins", entry.first,
                                    dests[entry.first].size()));
      continue;
    }
    std::sort(entry.second.begin(), entry.second.end());
    unsigned next = 0;
    for (const auto& run : entry.second) {
      if (run.first != next) {
        if (reported++ < 5)
          bench_.report().fail(bench_.now(), Check::sequence,
                               format("flow %05x: a vector starts at sequence offset %u, the one before "
                                      "ends at %u", entry.first, run.first, next));
        break;
      }
      next += run.second;
    }
  }
}

void Scoreboard::print_summary(FILE* out) const {
  fprintf(out, "    events sent %llu, delivered %llu, vectors %zu (count %llu, bytes %llu, timeout %llu), releases %llu\n",
          (unsigned long long)events_sent_, (unsigned long long)events_delivered_, vectors_.size(),
          (unsigned long long)by_reason_[0], (unsigned long long)by_reason_[1], (unsigned long long)by_reason_[2],
          (unsigned long long)releases_sent_);
  if (truncated_)
    fprintf(out, "    %llu frames cut by a link drop or reset, %llu of them inside the header\n",
            (unsigned long long)truncated_, (unsigned long long)headers_cut_);
  if (releases_taken_)
    fprintf(out, "    %llu of %llu intact releases taken into the ingress FIFOs, at most %.1f ns after they left the "
            "partner\n", (unsigned long long)releases_taken_, (unsigned long long)releases_intact_,
            double(longest_release_path_) / kNs);
}

}  // namespace tb
