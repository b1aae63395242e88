// Link and context formats

#ifndef EVA_FORMAT_H
#define EVA_FORMAT_H

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace eva {

// Format code shared by the reference model and the testbench harness. It
// follows the unit interfaces chapter and rtl/eva_defs.vh, rtl/eva_functions.vh.
//
//   Bits128 frame = build_event_frame({flow, dest, bytes, handle});
//   for (int t = 0; t < 64; ++t) { auto lanes = frame_lanes(frame, t); ... }
//   IngressFrame in = parse_ingress_frame(frame);      // in.status, in.type
//
//   EgressParser parser;                                // one per egress link
//   parser.push(word, time_ps);                         // every 32-bit word
//   while (parser.has_frame()) { EgressFrame frame = parser.pop_frame(); ... }
//   parser.link_up();                                   // idle seen last, not training

constexpr uint8_t kSync = 0xD5;
constexpr uint32_t kCrcPolynomial = 0x04C11DB7u;
constexpr uint32_t kCrcInit = 0xFFFFFFFFu;
constexpr uint32_t kEgressIdle = 0xD5000000u;
constexpr uint32_t kEgressTraining = 0xD5333333u;
constexpr unsigned kMaxMembers = 32;
constexpr unsigned kDestinations = 16;
constexpr unsigned kEgressLinks = 4;
constexpr unsigned kSlices = 4;
constexpr unsigned kTickCycles = 16;
constexpr uint32_t kFlowMask = 0xFFFFFu;
constexpr uint32_t kCalibrationAddress = 0x7FFFFu;

enum class FrameType : unsigned { idle = 0, event = 1, release = 2, training = 3 };
enum class FlowClass : unsigned { parallel = 0, ordered = 1, atomic = 2, disabled = 3 };
enum class SealReason : unsigned { count = 0, bytes = 1, timeout = 2 };

const char* to_string(FlowClass value);
const char* to_string(SealReason value);

// 128-bit value, bit 127 of the frame is bit 63 of high
struct Bits128 {
  uint64_t high = 0;
  uint64_t low = 0;

  unsigned bit(unsigned index) const {
    return index >= 64 ? unsigned((high >> (index - 64)) & 1) : unsigned((low >> index) & 1);
  }

  void set_bit(unsigned index, unsigned value) {
    uint64_t& half = index >= 64 ? high : low;
    uint64_t mask = uint64_t(1) << (index & 63);
    half = value ? (half | mask) : (half & ~mask);
  }

  uint64_t field(unsigned msb, unsigned lsb) const {
    uint64_t value = 0;
    for (unsigned index = msb + 1; index-- > lsb;)
      value = (value << 1) | bit(index);
    return value;
  }

  void set_field(unsigned msb, unsigned lsb, uint64_t value) {
    for (unsigned index = lsb; index <= msb; ++index)
      set_bit(index, unsigned((value >> (index - lsb)) & 1));
  }

  bool operator==(const Bits128& other) const { return high == other.high && low == other.low; }
  bool operator!=(const Bits128& other) const { return !(*this == other); }
};

// CRC-32 with the parameters of both link formats
inline uint32_t crc32_byte(uint32_t crc, uint8_t data) {
  for (int index = 7; index >= 0; --index) {
    unsigned feedback = ((crc >> 31) ^ (data >> index)) & 1;
    crc = (crc << 1) ^ (feedback ? kCrcPolynomial : 0u);
  }
  return crc;
}

inline uint32_t crc32_bytes(const uint8_t* data, size_t size, uint32_t crc = kCrcInit) {
  for (size_t index = 0; index < size; ++index)
    crc = crc32_byte(crc, data[index]);
  return crc;
}

inline uint32_t crc32_word(uint32_t crc, uint32_t word) {
  for (int shift = 24; shift >= 0; shift -= 8)
    crc = crc32_byte(crc, uint8_t(word >> shift));
  return crc;
}

inline uint32_t crc32_words(const uint32_t* words, size_t count, uint32_t crc = kCrcInit) {
  for (size_t index = 0; index < count; ++index)
    crc = crc32_word(crc, words[index]);
  return crc;
}

// CRC of F[127:32]
inline uint32_t ingress_crc(const Bits128& frame) {
  uint32_t crc = crc32_word(kCrcInit, uint32_t(frame.high >> 32));
  crc = crc32_word(crc, uint32_t(frame.high));
  return crc32_word(crc, uint32_t(frame.low >> 32));
}

// Ingress frames

struct EventFields {
  uint32_t flow = 0;
  unsigned dest = 0;
  uint16_t bytes = 0;
  uint32_t handle = 0;
};

struct ReleaseFields {
  uint32_t flow = 0;
  unsigned dest = 0;
  uint32_t tag = 0;
};

enum class FrameStatus : unsigned { ok = 0, bad_crc = 1, bad_sync = 2, bad_type = 3 };

struct IngressFrame {
  FrameStatus status = FrameStatus::ok;
  FrameType type = FrameType::idle;
  EventFields event;
  ReleaseFields release;
  bool reserved_nonzero = false;
};

inline Bits128 seal_ingress_frame(Bits128 frame) {
  frame.set_field(31, 0, ingress_crc(frame));
  return frame;
}

inline Bits128 ingress_frame_header(FrameType type) {
  Bits128 frame;
  frame.set_field(127, 120, kSync);
  frame.set_field(119, 116, unsigned(type));
  return frame;
}

inline Bits128 build_event_frame(const EventFields& event) {
  Bits128 frame = ingress_frame_header(FrameType::event);
  frame.set_field(115, 96, event.flow & kFlowMask);
  frame.set_field(95, 92, event.dest & 15);
  frame.set_field(91, 76, event.bytes);
  frame.set_field(75, 44, event.handle);
  return seal_ingress_frame(frame);
}

inline Bits128 build_release_frame(const ReleaseFields& release) {
  Bits128 frame = ingress_frame_header(FrameType::release);
  frame.set_field(115, 96, release.flow & kFlowMask);
  frame.set_field(95, 92, release.dest & 15);
  frame.set_field(91, 60, release.tag);
  return seal_ingress_frame(frame);
}

inline Bits128 build_idle_frame() { return seal_ingress_frame(ingress_frame_header(FrameType::idle)); }

inline Bits128 build_training_frame() {
  Bits128 frame = ingress_frame_header(FrameType::training);
  frame.set_field(115, 64, 0x3333333333333ull);
  frame.set_field(63, 32, 0x33333333u);
  return seal_ingress_frame(frame);
}

inline IngressFrame parse_ingress_frame(const Bits128& frame) {
  IngressFrame parsed;
  unsigned type = unsigned(frame.field(119, 116));
  parsed.type = FrameType(type & 3);

  // check sync, type and CRC
  if (frame.field(127, 120) != kSync) {
    parsed.status = FrameStatus::bad_sync;
    return parsed;
  }
  if (type > 3) {
    parsed.status = FrameStatus::bad_type;
    return parsed;
  }
  if (frame.field(31, 0) != ingress_crc(frame)) {
    parsed.status = FrameStatus::bad_crc;
    return parsed;
  }

  // decode type fields
  if (parsed.type == FrameType::event) {
    parsed.event.flow = uint32_t(frame.field(115, 96));
    parsed.event.dest = unsigned(frame.field(95, 92));
    parsed.event.bytes = uint16_t(frame.field(91, 76));
    parsed.event.handle = uint32_t(frame.field(75, 44));
    parsed.reserved_nonzero = frame.field(43, 32) != 0;
  } else if (parsed.type == FrameType::release) {
    parsed.release.flow = uint32_t(frame.field(115, 96));
    parsed.release.dest = unsigned(frame.field(95, 92));
    parsed.release.tag = uint32_t(frame.field(91, 60));
    parsed.reserved_nonzero = frame.field(59, 32) != 0;
  } else if (parsed.type == FrameType::idle) {
    parsed.reserved_nonzero = frame.field(115, 32) != 0;
  } else {
    parsed.reserved_nonzero = frame.field(115, 64) != 0x3333333333333ull || frame.field(63, 32) != 0x33333333u;
  }
  return parsed;
}

// Lane bits at bit time 0 to 63, lane 0 first
inline std::array<unsigned, 2> frame_lanes(const Bits128& frame, unsigned bit_time) {
  return {frame.bit(127 - 2 * bit_time), frame.bit(126 - 2 * bit_time)};
}

// Egress words, bit time 0 to 15, lane 0 first
inline std::array<unsigned, 2> word_lanes(uint32_t word, unsigned bit_time) {
  return {unsigned((word >> (31 - 2 * bit_time)) & 1), unsigned((word >> (30 - 2 * bit_time)) & 1)};
}

// Egress vector frames

struct VectorHeader {
  unsigned dest = 0;
  unsigned count = 0;
  FlowClass flow_class = FlowClass::parallel;
  uint32_t flow = 0;
  uint16_t sequence = 0;
  uint32_t tag = 0;
  SealReason reason = SealReason::count;
};

inline std::array<uint32_t, 3> encode_header(const VectorHeader& header) {
  Bits128 bits;
  bits.set_field(95, 88, kSync);
  bits.set_field(87, 84, 1);
  bits.set_field(83, 80, header.dest & 15);
  bits.set_field(79, 74, header.count & 63);
  bits.set_field(73, 72, unsigned(header.flow_class) & 3);
  bits.set_field(71, 52, header.flow & kFlowMask);
  bits.set_field(51, 36, header.sequence);
  bits.set_field(35, 4, header.tag);
  bits.set_field(3, 2, unsigned(header.reason) & 3);
  return {uint32_t(bits.field(95, 64)), uint32_t(bits.field(63, 32)), uint32_t(bits.field(31, 0))};
}

// Returns an empty string when the header is well formed, else the problem
inline std::string decode_header(const std::array<uint32_t, 3>& words, VectorHeader& header) {
  Bits128 bits;
  bits.set_field(95, 64, words[0]);
  bits.set_field(63, 32, words[1]);
  bits.set_field(31, 0, words[2]);
  header.dest = unsigned(bits.field(83, 80));
  header.count = unsigned(bits.field(79, 74));
  header.flow_class = FlowClass(bits.field(73, 72));
  header.flow = uint32_t(bits.field(71, 52));
  header.sequence = uint16_t(bits.field(51, 36));
  header.tag = uint32_t(bits.field(35, 4));
  header.reason = SealReason(bits.field(3, 2));

  // check fixed fields and ranges
  if (bits.field(95, 88) != kSync)
    return "bad sync";
  if (bits.field(87, 84) != 1)
    return "bad type";
  if (header.count < 1 || header.count > kMaxMembers)
    return "member count out of range";
  if (header.flow_class == FlowClass::disabled)
    return "class 3";
  if (unsigned(header.reason) == 3)
    return "seal reason 3";
  if (bits.field(1, 0) != 0)
    return "nonzero reserved bits";
  return "";
}

inline std::vector<uint32_t> build_vector_frame(const VectorHeader& header, const std::vector<uint32_t>& handles) {
  std::array<uint32_t, 3> words = encode_header(header);
  std::vector<uint32_t> frame(words.begin(), words.end());
  frame.insert(frame.end(), handles.begin(), handles.end());
  frame.push_back(crc32_words(frame.data(), frame.size()));
  return frame;
}

struct EgressFrame {
  uint64_t header_ps = 0;
  VectorHeader header;
  std::vector<uint32_t> handles;
  uint32_t crc_received = 0;
  uint32_t crc_computed = 0;
  bool crc_ok = false;
  std::string header_problem;
  bool truncated = false;
  bool header_cut = false;
};

// Word stream of one egress link. A word with type 0 or 3 outside a frame is
// idle or training, type 1 starts a frame. A frame that ends in training words
// where its CRC word or its third header word should be was cut by a link drop
// and is returned as truncated.
class EgressParser {
 public:
  void push(uint32_t word, uint64_t time_ps) {
    ++words_;

    // settle a header that ended in a training word
    if (cut_pending_) {
      cut_pending_ = false;
      if (word == kEgressTraining) {
        ++training_words_;
        cut_header();
        return;
      }
      finish_frame(0, false);
    }

    if (in_frame_) {
      if (header_count_ < 3) {
        header_words_[header_count_++] = word;
        if (header_count_ == 3) {
          frame_.header_problem = decode_header(header_words_, frame_.header);
          handles_expected_ = frame_.header_problem.empty() ? frame_.header.count : 0;

          // A drop puts training words on the wire from the next word boundary, and the training word has
          // reserved bits set, so it is never a legal third header word. The header counts as cut only if
          // the word after it is training too, so a malformed header on a link that stays up is reported.
          if (!frame_.header_problem.empty() && word == kEgressTraining) {
            cut_pending_ = true;
            return;
          }
          if (!frame_.header_problem.empty()) {
            finish_frame(0, false);
            return;
          }
        }
        return;
      }
      if (frame_.handles.size() < handles_expected_) {
        frame_.handles.push_back(word);
        return;
      }
      finish_frame(word, true);
      return;
    }

    // classify a word between frames
    unsigned sync = word >> 24;
    unsigned type = (word >> 20) & 15;
    if (word == kEgressIdle) {
      up_ = true;
      ++idle_words_;
    } else if (word == kEgressTraining) {
      up_ = false;
      ++training_words_;
    } else if (sync == kSync && type == 1) {
      in_frame_ = true;
      header_count_ = 1;
      header_words_ = {word, 0, 0};
      handles_expected_ = 0;
      frame_ = EgressFrame();
      frame_.header_ps = time_ps;
    } else {
      ++unexpected_words_;
    }
  }

  // Ends a frame cut short by the link going down
  void link_lost() {
    if (!in_frame_)
      return;
    if (header_count_ < 3 || cut_pending_) {
      cut_pending_ = false;
      cut_header();
      return;
    }
    frame_.truncated = true;
    frames_.push_back(frame_);
    in_frame_ = false;
    up_ = false;
  }

  bool has_frame() const { return next_ < frames_.size(); }

  EgressFrame pop_frame() {
    EgressFrame frame = frames_[next_++];
    if (next_ == frames_.size()) {
      frames_.clear();
      next_ = 0;
    }
    return frame;
  }

  bool link_up() const { return up_; }
  bool in_frame() const { return in_frame_; }
  uint64_t words() const { return words_; }
  uint64_t idle_words() const { return idle_words_; }
  uint64_t training_words() const { return training_words_; }
  uint64_t unexpected_words() const { return unexpected_words_; }

 private:
  void finish_frame(uint32_t crc_word, bool complete) {
    std::vector<uint32_t> covered(header_words_.begin(), header_words_.end());
    covered.insert(covered.end(), frame_.handles.begin(), frame_.handles.end());
    frame_.crc_computed = crc32_words(covered.data(), covered.size());
    frame_.crc_received = crc_word;
    frame_.crc_ok = complete && crc_word == frame_.crc_computed;

    // A training word is also a legal handle, so a frame counts as cut by a
    // link drop only when its CRC fails and it ends in a run of training words.
    if (complete && !frame_.crc_ok && crc_word == kEgressTraining) {
      size_t kept = frame_.handles.size();
      while (kept > 0 && frame_.handles[kept - 1] == kEgressTraining)
        --kept;
      frame_.handles.resize(kept);
      frame_.truncated = true;
      up_ = false;
    }
    frames_.push_back(frame_);
    in_frame_ = false;
  }

  // Ends a frame whose header a link drop cut, with the fields of the words before the first training word
  // decoded and checked
  void cut_header() {
    std::array<uint32_t, 3> kept = {header_words_[0], 0, 0};
    for (unsigned index = 1; index < header_count_ && header_words_[index] != kEgressTraining; ++index)
      kept[index] = header_words_[index];
    frame_.header_problem = decode_header(kept, frame_.header);
    frame_.handles.clear();
    frame_.truncated = true;
    frame_.header_cut = true;
    frames_.push_back(frame_);
    in_frame_ = false;
    up_ = false;
  }

  bool up_ = false;
  bool in_frame_ = false;
  bool cut_pending_ = false;
  unsigned header_count_ = 0;
  unsigned handles_expected_ = 0;
  std::array<uint32_t, 3> header_words_{};
  EgressFrame frame_;
  std::vector<EgressFrame> frames_;
  size_t next_ = 0;
  uint64_t words_ = 0;
  uint64_t idle_words_ = 0;
  uint64_t training_words_ = 0;
  uint64_t unexpected_words_ = 0;
};

// Flow context word

struct FlowContext {
  FlowClass flow_class = FlowClass::parallel;
  unsigned count_limit = 32;
  unsigned byte_limit_kib = 0;
  unsigned timeout_class = 0;
  uint16_t sequence = 0;
};

// odd parity per byte, byte 3 in bit 3
inline unsigned context_check(uint32_t word) {
  unsigned check = 0;
  for (unsigned byte = 0; byte < 4; ++byte) {
    unsigned ones = unsigned(__builtin_popcount((word >> (8 * byte)) & 0xFF));
    check |= ((ones & 1) ^ 1u) << byte;
  }
  return check;
}

inline uint32_t context_payload(const FlowContext& context) {
  return (uint32_t(context.flow_class) & 3) << 30 | ((context.count_limit - 1) & 31) << 25 |
         (context.byte_limit_kib & 127) << 18 | (context.timeout_class & 3) << 16 | context.sequence;
}

inline uint64_t encode_context(const FlowContext& context) {
  uint32_t payload = context_payload(context);
  return uint64_t(context_check(payload)) << 32 | payload;
}

// Returns true when the check bits match
inline bool decode_context(uint64_t word, FlowContext& context) {
  uint32_t payload = uint32_t(word);
  context.flow_class = FlowClass(payload >> 30);
  context.count_limit = ((payload >> 25) & 31) + 1;
  context.byte_limit_kib = (payload >> 18) & 127;
  context.timeout_class = (payload >> 16) & 3;
  context.sequence = uint16_t(payload);
  return ((word >> 32) & 15) == context_check(payload);
}

// Steering functions

inline unsigned parity(uint32_t value) { return unsigned(__builtin_popcount(value) & 1); }

inline unsigned bank_of(uint32_t flow) { return parity(flow & kFlowMask); }

inline uint32_t context_address(uint32_t flow) { return (flow & kFlowMask) >> 1; }

inline unsigned slice_of(uint32_t flow, unsigned dest) {
  uint32_t key = (dest & 15u) << 20 | (flow & kFlowMask);
  return parity(key & 0x5B2CE6u) << 1 | parity(key & 0xA6D359u);
}

// set of a key in lookup table 0 or 1 of its slice, nine XOR folds each
inline unsigned lookup_set(unsigned table, uint32_t flow, unsigned dest) {
  static const uint32_t masks[2][9] = {
      {0xD9139C, 0xA2FB85, 0x85C666, 0x5469E2, 0x58BF71, 0x6453ED, 0x6C4F17, 0x01FF8C, 0xCB310F},
      {0x8D9E63, 0xF1BB4C, 0xC3AB8D, 0x798ECB, 0x388E3F, 0xB39269, 0xA8CE29, 0x2C90F7, 0xBC329A}};
  uint32_t key = (dest & 15u) << 20 | (flow & kFlowMask);
  unsigned set = 0;
  for (uint32_t mask : masks[table & 1])
    set = set << 1 | parity(key & mask);
  return set;
}

inline bool reserved_flow(uint32_t flow) { return context_address(flow) == kCalibrationAddress; }

inline unsigned link_of(unsigned dest) { return (dest & 15) / 4; }

inline const char* to_string(FlowClass value) {
  static const char* const names[] = {"parallel", "ordered", "atomic", "disabled"};
  return names[unsigned(value) & 3];
}

inline const char* to_string(SealReason value) {
  static const char* const names[] = {"count", "bytes", "timeout", "reason3"};
  return names[unsigned(value) & 3];
}

}  // namespace eva

#endif
