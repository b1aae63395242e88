// Egress link receiver

#include "components.h"

namespace tb {

constexpr Time kSampleDelay = 1000 * kPs;
constexpr Time kClockGap = 3000 * kPs;
constexpr unsigned kAlignMatches = 4;

EgressReceiver::EgressReceiver(Bench& bench, unsigned link) : bench_(bench), link_(link) {}

// sample every bit time in its middle, a quarter period after the clock edge
void EgressReceiver::after_eval(Time time) {
  bool clock = (bench_.top().tx_clk >> link_) & 1;
  if (clock != last_clock_) {
    last_clock_ = clock;
    bench_.schedule(time + kSampleDelay, this, clock ? 1 : 0);
  }
}

bool EgressReceiver::fire(Time time, int argument) {
  Vevent_aggregator& top = bench_.top();
  bool rising_half = argument != 0;

  if (time - last_sample_ > kClockGap && aligned_)
    lose_alignment(time);
  last_sample_ = time;

  // shift in lane 0 then lane 1
  unsigned lane0 = (top.tx_d0 >> link_) & 1;
  unsigned lane1 = (top.tx_d1 >> link_) & 1;
  history_ = history_ << 2 | lane0 << 1 | lane1;
  ++sample_count_;

  if (!aligned_) {
    // hunt for idle or training words at one word spacing, ending in a low clock half
    ++since_candidate_;
    uint32_t word = uint32_t(history_);
    if (!rising_half && (word == eva::kEgressIdle || word == eva::kEgressTraining)) {
      if (candidate_matches_ > 0 && since_candidate_ == 16)
        ++candidate_matches_;
      else
        candidate_matches_ = 1;
      since_candidate_ = 0;
      if (candidate_matches_ >= kAlignMatches) {
        aligned_ = true;
        unexpected_run_ = 0;
      }
    }
  } else {
    ++since_candidate_;
    if (since_candidate_ == 1)
      word_start_ = time - kSampleDelay;
    if (since_candidate_ == 16) {
      since_candidate_ = 0;
      if (rising_half)
        lose_alignment(time);
      else
        take_word(uint32_t(history_), word_start_);
    }
  }

  // far-end ready follows alignment
  CData mask = CData(1u << link_);
  bool ready = ready_enable_ && aligned_;
  bool current = (top.tx_ready & mask) != 0;
  if (ready != current) {
    top.tx_ready = CData(ready ? (top.tx_ready | mask) : (top.tx_ready & ~mask));
    return true;
  }
  return false;
}

void EgressReceiver::take_word(uint32_t word, Time start) {
  uint64_t unexpected = parser_.unexpected_words();
  if (on_word)
    on_word(word, start);
  parser_.push(word, to_ps(start));
  unexpected_run_ = parser_.unexpected_words() != unexpected ? unexpected_run_ + 1 : 0;

  while (parser_.has_frame()) {
    eva::EgressFrame frame = parser_.pop_frame();
    if (on_frame)
      on_frame(frame);
  }
  bool up = aligned_ && parser_.link_up();
  if (up != reported_up_) {
    reported_up_ = up;
    if (on_link_state)
      on_link_state(start, up);
  }
  if (unexpected_run_ >= 2)
    lose_alignment(start);
}

void EgressReceiver::lose_alignment(Time time) {
  aligned_ = false;
  candidate_matches_ = 0;
  since_candidate_ = 0;
  ++realignments_;
  parser_.link_lost();
  while (parser_.has_frame()) {
    eva::EgressFrame frame = parser_.pop_frame();
    if (on_frame)
      on_frame(frame);
  }
  if (reported_up_) {
    reported_up_ = false;
    if (on_link_state)
      on_link_state(time, false);
  }
}

}  // namespace tb
