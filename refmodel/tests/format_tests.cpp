// Format tests

#include <cstring>
#include <random>
#include <vector>

#include "../eva_format.h"
#include "unit_test.h"

using namespace eva;

namespace {

// Direct form of the CRC: the first 32 message bits are inverted for the
// initial value, 32 zero bits are appended, and the remainder is found by
// long division, so it shares no code with the byte-serial register form.
uint32_t direct_crc(const std::vector<unsigned>& message) {
  std::vector<unsigned> bits(message);
  bits.resize(message.size() + 32, 0);
  for (size_t index = 0; index < 32 && index < message.size(); ++index)
    bits[index] ^= 1;
  for (size_t index = 0; index < message.size(); ++index) {
    if (!bits[index])
      continue;
    bits[index] ^= 1;
    for (unsigned term = 0; term < 32; ++term)
      bits[index + 1 + term] ^= (kCrcPolynomial >> (31 - term)) & 1;
  }
  uint32_t remainder = 0;
  for (size_t index = message.size(); index < bits.size(); ++index)
    remainder = remainder << 1 | bits[index];
  return remainder;
}

void append_bits(std::vector<unsigned>& bits, uint64_t value, unsigned width) {
  for (unsigned index = width; index-- > 0;)
    bits.push_back(unsigned((value >> index) & 1));
}

uint32_t direct_frame_crc(const Bits128& frame) {
  std::vector<unsigned> bits;
  for (unsigned index = 127; index >= 32; --index)
    bits.push_back(frame.bit(index));
  return direct_crc(bits);
}

Bits128 make_bits(uint64_t high, uint64_t low) {
  Bits128 bits;
  bits.high = high;
  bits.low = low;
  return bits;
}

}  // namespace

TEST(crc_catalog_check_value) {
  const char* text = "123456789";
  std::vector<unsigned> bits;
  for (size_t index = 0; index < std::strlen(text); ++index)
    append_bits(bits, uint8_t(text[index]), 8);

  // check value of CRC-32/MPEG-2, which has exactly these parameters
  CHECK_EQ(crc32_bytes(reinterpret_cast<const uint8_t*>(text), 9), 0x0376E6E7u);
  CHECK_EQ(direct_crc(bits), 0x0376E6E7u);
}

TEST(crc_known_answers) {
  // values from a separate bitwise long-division script
  Bits128 event = build_event_frame({0x12345, 0xA, 0x0400, 0xDEADBEEF});
  CHECK_EQ(event.high, 0xD5112345A0400DEAull);
  CHECK_EQ(event.low >> 32, 0xDBEEF000ull);
  CHECK_EQ(event.field(31, 0), 0x315DF9C9u);

  Bits128 release = build_release_frame({0xABCDE, 3, 0x00012345});
  CHECK_EQ(release.high, 0xD52ABCDE30001234ull);
  CHECK_EQ(release.low >> 32, 0x50000000ull);
  CHECK_EQ(release.field(31, 0), 0xF1365FAEu);

  CHECK_EQ(build_idle_frame().field(31, 0), 0x619472B1u);
  CHECK_EQ(build_training_frame().high, 0xD533333333333333ull);
  CHECK_EQ(build_training_frame().field(31, 0), 0xC9BBA2E4u);

  VectorHeader header;
  header.dest = 5;
  header.count = 3;
  header.flow_class = FlowClass::atomic;
  header.flow = 0x0F00D;
  header.sequence = 0x1234;
  header.tag = 0x00ABCDEF;
  header.reason = SealReason::bytes;
  std::vector<uint32_t> frame = build_vector_frame(header, {0x11111111, 0x22222222, 0x33333333});
  CHECK_EQ(frame.size(), 7u);
  CHECK_EQ(frame[0], 0xD5150E0Fu);
  CHECK_EQ(frame[1], 0x00D12340u);
  CHECK_EQ(frame[2], 0x0ABCDEF4u);
  CHECK_EQ(frame[6], 0x410EC39Au);
}

TEST(crc_matches_direct_form) {
  std::mt19937_64 random(7);
  for (int round = 0; round < 300; ++round) {
    Bits128 frame = make_bits(random(), random());
    CHECK_EQ(ingress_crc(frame), direct_frame_crc(frame));

    std::vector<uint32_t> words(1 + random() % 35);
    std::vector<unsigned> bits;
    for (uint32_t& word : words) {
      word = uint32_t(random());
      append_bits(bits, word, 32);
    }
    CHECK_EQ(crc32_words(words.data(), words.size()), direct_crc(bits));
  }
}

TEST(ingress_frame_round_trip) {
  std::mt19937_64 random(11);
  for (int round = 0; round < 200; ++round) {
    EventFields event{uint32_t(random()) & kFlowMask, unsigned(random() & 15), uint16_t(random()), uint32_t(random())};
    IngressFrame parsed = parse_ingress_frame(build_event_frame(event));
    CHECK(parsed.status == FrameStatus::ok);
    CHECK(parsed.type == FrameType::event);
    CHECK_EQ(parsed.event.flow, event.flow);
    CHECK_EQ(parsed.event.dest, event.dest);
    CHECK_EQ(parsed.event.bytes, event.bytes);
    CHECK_EQ(parsed.event.handle, event.handle);
    CHECK(!parsed.reserved_nonzero);

    ReleaseFields release{uint32_t(random()) & kFlowMask, unsigned(random() & 15), uint32_t(random())};
    parsed = parse_ingress_frame(build_release_frame(release));
    CHECK(parsed.status == FrameStatus::ok);
    CHECK(parsed.type == FrameType::release);
    CHECK_EQ(parsed.release.flow, release.flow);
    CHECK_EQ(parsed.release.dest, release.dest);
    CHECK_EQ(parsed.release.tag, release.tag);
  }
  CHECK(parse_ingress_frame(build_idle_frame()).type == FrameType::idle);
  CHECK(parse_ingress_frame(build_training_frame()).type == FrameType::training);
  CHECK(!parse_ingress_frame(build_training_frame()).reserved_nonzero);
}

TEST(ingress_frame_errors) {
  Bits128 good = build_event_frame({0x00042, 7, 100, 0xCAFEF00D});

  // every single bit error is caught
  for (unsigned index = 0; index < 128; ++index) {
    Bits128 bad = good;
    bad.set_bit(index, bad.bit(index) ^ 1);
    CHECK(parse_ingress_frame(bad).status != FrameStatus::ok);
  }

  Bits128 bad_sync = good;
  bad_sync.set_field(127, 120, 0xD4);
  bad_sync = seal_ingress_frame(bad_sync);
  CHECK(parse_ingress_frame(bad_sync).status == FrameStatus::bad_sync);

  Bits128 bad_type = good;
  bad_type.set_field(119, 116, 9);
  bad_type = seal_ingress_frame(bad_type);
  CHECK(parse_ingress_frame(bad_type).status == FrameStatus::bad_type);

  Bits128 reserved = good;
  reserved.set_field(43, 32, 1);
  reserved = seal_ingress_frame(reserved);
  IngressFrame parsed = parse_ingress_frame(reserved);
  CHECK(parsed.status == FrameStatus::ok);
  CHECK(parsed.reserved_nonzero);
}

TEST(lane_order) {
  Bits128 frame = build_event_frame({0x12345, 0xA, 0x0400, 0xDEADBEEF});
  std::array<unsigned, 2> first = frame_lanes(frame, 0);
  CHECK_EQ(first[0], 1u);
  CHECK_EQ(first[1], 1u);
  std::array<unsigned, 2> second = frame_lanes(frame, 1);
  CHECK_EQ(second[0], 0u);
  CHECK_EQ(second[1], 1u);
  std::array<unsigned, 2> last = frame_lanes(frame, 63);
  CHECK_EQ(last[0], frame.bit(1));
  CHECK_EQ(last[1], frame.bit(0));

  // D = 1101, lanes carry 1,1 then 0,1
  std::array<unsigned, 2> word_first = word_lanes(kEgressIdle, 0);
  CHECK_EQ(word_first[0], 1u);
  CHECK_EQ(word_first[1], 1u);
  std::array<unsigned, 2> word_second = word_lanes(kEgressIdle, 1);
  CHECK_EQ(word_second[0], 0u);
  CHECK_EQ(word_second[1], 1u);
}

TEST(egress_header_round_trip) {
  std::mt19937_64 random(3);
  for (int round = 0; round < 200; ++round) {
    VectorHeader header;
    header.dest = unsigned(random() & 15);
    header.count = unsigned(1 + random() % 32);
    header.flow_class = FlowClass(random() % 3);
    header.flow = uint32_t(random()) & kFlowMask;
    header.sequence = uint16_t(random());
    header.tag = uint32_t(random());
    header.reason = SealReason(random() % 3);
    VectorHeader decoded;
    CHECK(decode_header(encode_header(header), decoded).empty());
    CHECK_EQ(decoded.dest, header.dest);
    CHECK_EQ(decoded.count, header.count);
    CHECK(decoded.flow_class == header.flow_class);
    CHECK_EQ(decoded.flow, header.flow);
    CHECK_EQ(decoded.sequence, header.sequence);
    CHECK_EQ(decoded.tag, header.tag);
    CHECK(decoded.reason == header.reason);
  }

  VectorHeader header;
  header.count = 0;
  VectorHeader decoded;
  CHECK(!decode_header(encode_header(header), decoded).empty());
  header.count = 33;
  CHECK(!decode_header(encode_header(header), decoded).empty());
}

TEST(egress_parser_stream) {
  VectorHeader header;
  header.dest = 9;
  header.count = 2;
  header.flow_class = FlowClass::ordered;
  header.flow = 0x55555;
  header.sequence = 7;
  header.tag = 0x801;
  std::vector<uint32_t> frame = build_vector_frame(header, {0xD5000000, 0xD5333333});

  EgressParser parser;
  parser.push(kEgressTraining, 0);
  CHECK(!parser.link_up());
  parser.push(kEgressIdle, 32000);
  CHECK(parser.link_up());
  for (size_t index = 0; index < frame.size(); ++index)
    parser.push(frame[index], 64000 + 32000 * index);
  parser.push(kEgressIdle, 64000 + 32000 * frame.size());

  // handles that look like idle or training words stay handles
  CHECK(parser.has_frame());
  EgressFrame parsed = parser.pop_frame();
  CHECK(parsed.crc_ok);
  CHECK(!parsed.truncated);
  CHECK_EQ(parsed.header_ps, 64000u);
  CHECK_EQ(parsed.header.flow, 0x55555u);
  CHECK_EQ(parsed.handles.size(), 2u);
  CHECK_EQ(parsed.handles[1], 0xD5333333u);
  CHECK(!parser.has_frame());
  CHECK_EQ(parser.unexpected_words(), 0u);

  // a corrupted handle fails the CRC
  std::vector<uint32_t> corrupted = frame;
  corrupted[3] ^= 0x100;
  for (uint32_t word : corrupted)
    parser.push(word, 0);
  CHECK(parser.has_frame());
  CHECK(!parser.pop_frame().crc_ok);

  // a frame cut by the link going down ends in training words
  header.count = 5;
  std::vector<uint32_t> long_frame = build_vector_frame(header, {1, 2, 3, 4, 5});
  for (size_t index = 0; index < 5; ++index)
    parser.push(long_frame[index], 0);
  for (int index = 0; index < 6; ++index)
    parser.push(kEgressTraining, 0);
  CHECK(parser.has_frame());
  EgressFrame truncated = parser.pop_frame();
  CHECK(truncated.truncated);
  CHECK(!truncated.crc_ok);
  CHECK_EQ(truncated.handles.size(), 2u);
  CHECK(!parser.link_up());

  // a broken header is reported with its problem
  std::array<uint32_t, 3> broken = encode_header(header);
  broken[2] |= 1;
  for (uint32_t word : broken)
    parser.push(word, 0);
  CHECK(parser.has_frame());
  CHECK(!parser.pop_frame().header_problem.empty());
}

TEST(egress_parser_header_cut) {
  VectorHeader header;
  header.dest = 6;
  header.count = 9;
  header.flow_class = FlowClass::atomic;
  header.flow = 0x3E123;
  header.sequence = 41;
  header.tag = 0x1234567;
  std::array<uint32_t, 3> words = encode_header(header);

  // a drop after the first header word
  EgressParser parser;
  parser.push(kEgressIdle, 0);
  parser.push(words[0], 32000);
  for (int index = 0; index < 4; ++index)
    parser.push(kEgressTraining, 64000 + 32000 * index);
  CHECK(parser.has_frame());
  EgressFrame cut = parser.pop_frame();
  CHECK(cut.header_cut);
  CHECK(cut.truncated);
  CHECK(cut.header_problem.empty());
  CHECK_EQ(cut.header_ps, 32000u);
  CHECK_EQ(cut.header.dest, 6u);
  CHECK_EQ(cut.header.count, 9u);
  CHECK(cut.header.flow_class == FlowClass::atomic);
  CHECK(cut.handles.empty());
  CHECK(!parser.link_up());
  CHECK(!parser.has_frame());
  CHECK_EQ(parser.unexpected_words(), 0u);

  // a drop after the second keeps the fields of both words
  parser.push(kEgressIdle, 0);
  parser.push(words[0], 0);
  parser.push(words[1], 0);
  parser.push(kEgressTraining, 0);
  CHECK(!parser.has_frame());
  parser.push(kEgressTraining, 0);
  CHECK(parser.has_frame());
  cut = parser.pop_frame();
  CHECK(cut.header_cut);
  CHECK(cut.header_problem.empty());
  CHECK_EQ(cut.header.sequence, 41u);
  CHECK(!parser.link_up());

  // the fields that did arrive are still checked
  std::array<uint32_t, 3> zero_count = encode_header(header);
  zero_count[0] &= ~(63u << 10);
  parser.push(zero_count[0], 0);
  parser.push(kEgressTraining, 0);
  parser.push(kEgressTraining, 0);
  parser.push(kEgressTraining, 0);
  CHECK(parser.has_frame());
  cut = parser.pop_frame();
  CHECK(cut.header_cut);
  CHECK(cut.header_problem == "member count out of range");

  // a training word as the third header word on a link that stays up is a malformed header
  parser.push(kEgressIdle, 0);
  parser.push(words[0], 0);
  parser.push(words[1], 0);
  parser.push(kEgressTraining, 0);
  parser.push(kEgressIdle, 0);
  CHECK(parser.has_frame());
  EgressFrame malformed = parser.pop_frame();
  CHECK(!malformed.truncated);
  CHECK(!malformed.header_cut);
  CHECK(malformed.header_problem == "nonzero reserved bits");
  CHECK(parser.link_up());

  // so is any other reserved bit, and the next frame follows at once
  std::array<uint32_t, 3> reserved = words;
  reserved[2] |= 2;
  std::vector<uint32_t> good = build_vector_frame(header, {1, 2, 3, 4, 5, 6, 7, 8, 9});
  for (uint32_t word : reserved)
    parser.push(word, 0);
  for (uint32_t word : good)
    parser.push(word, 0);
  CHECK(parser.has_frame());
  malformed = parser.pop_frame();
  CHECK(!malformed.truncated);
  CHECK(malformed.header_problem == "nonzero reserved bits");
  CHECK(parser.has_frame());
  CHECK(parser.pop_frame().crc_ok);

  // a second header word equal to the training word is legal
  VectorHeader lookalike = header;
  lookalike.flow = 0x1AD53;
  lookalike.sequence = 0x3333;
  lookalike.tag = 0x31234567;
  std::vector<uint32_t> frame = build_vector_frame(lookalike, {1, 2, 3, 4, 5, 6, 7, 8, 9});
  CHECK_EQ(frame[1], kEgressTraining);
  for (uint32_t word : frame)
    parser.push(word, 0);
  CHECK(parser.has_frame());
  EgressFrame whole = parser.pop_frame();
  CHECK(whole.crc_ok);
  CHECK(!whole.header_cut);
  CHECK_EQ(whole.header.sequence, 0x3333u);

  // a header cut by the receiver losing the link
  parser.push(kEgressIdle, 0);
  parser.push(words[0], 0);
  parser.push(words[1], 0);
  parser.link_lost();
  CHECK(parser.has_frame());
  cut = parser.pop_frame();
  CHECK(cut.header_cut);
  CHECK(cut.header_problem.empty());
  CHECK(!parser.link_up());
  CHECK_EQ(parser.unexpected_words(), 0u);
}

TEST(context_check_bits) {
  // odd parity per byte, worked by hand
  CHECK_EQ(context_check(0x00000000), 0xFu);
  CHECK_EQ(context_check(0x00000001), 0xEu);
  CHECK_EQ(context_check(0x80000000), 0x7u);
  CHECK_EQ(context_check(0xFF00FF00), 0xFu);
  CHECK_EQ(context_check(0x03070103), 0x9u);

  FlowContext context;
  context.flow_class = FlowClass::atomic;
  context.count_limit = 32;
  context.byte_limit_kib = 127;
  context.timeout_class = 3;
  context.sequence = 0xBEEF;
  CHECK_EQ(encode_context(context), 0x6BFFFBEEFull);

  FlowContext decoded;
  CHECK(decode_context(0x6BFFFBEEFull, decoded));
  CHECK(decoded.flow_class == FlowClass::atomic);
  CHECK_EQ(decoded.count_limit, 32u);
  CHECK_EQ(decoded.byte_limit_kib, 127u);
  CHECK_EQ(decoded.timeout_class, 3u);
  CHECK_EQ(decoded.sequence, 0xBEEFu);

  context.count_limit = 1;
  CHECK_EQ(encode_context(context) & 0x3E000000u, 0u);

  // any single bit error fails the check
  for (unsigned index = 0; index < 36; ++index)
    CHECK(!decode_context(0x6BFFFBEEFull ^ (uint64_t(1) << index), decoded));
}

TEST(steering_functions) {
  CHECK_EQ(bank_of(0x00000), 0u);
  CHECK_EQ(bank_of(0x00001), 1u);
  CHECK_EQ(bank_of(0x00003), 0u);
  CHECK_EQ(bank_of(0xFFFFF), 0u);
  CHECK_EQ(bank_of(0xFFFFE), 1u);
  CHECK_EQ(context_address(0xFFFFF), 0x7FFFFu);
  CHECK_EQ(context_address(0x12345), 0x091A2u);
  CHECK(reserved_flow(0xFFFFE));
  CHECK(reserved_flow(0xFFFFF));
  CHECK(!reserved_flow(0xFFFFD));
  CHECK(!reserved_flow(0x7FFFF));

  // slice bits from the masks 5B2CE6 and A6D359, worked by hand
  CHECK_EQ(slice_of(0x00000, 0), 0u);
  CHECK_EQ(slice_of(0x00001, 0), 1u);
  CHECK_EQ(slice_of(0x00002, 0), 2u);
  CHECK_EQ(slice_of(0x00003, 0), 3u);
  CHECK_EQ(slice_of(0x00010, 0), 1u);
  CHECK_EQ(slice_of(0x00000, 1), 2u);
  CHECK_EQ(slice_of(0x00000, 8), 1u);
  CHECK_EQ(slice_of(0xFFFFF, 15), 3u);

  CHECK_EQ(link_of(3), 0u);
  CHECK_EQ(link_of(4), 1u);
  CHECK_EQ(link_of(15), 3u);
}
