// Shared formats

#pragma once

#include <cstdint>

namespace mastiff {

// Sizes, as in rtl/pkg/mastiff_pkg.sv
constexpr int kTokenBits = 19;
constexpr int kCountBits = 15;
constexpr int kLocalBucketBits = 18;
constexpr int kBucketBits = 19;
constexpr int kL1IndexBits = 12;
constexpr int kL1Entries = 1 << kL1IndexBits;
constexpr int kTrieRegionWords = 1 << 19;
constexpr int kTrieWordLimit = 448 * 1024;
constexpr int kTrieReserveWords = 64 * 1024;
constexpr int kWalkReadLimit = 6;
constexpr int kRules = 64;
constexpr int kProfiles = 64;
constexpr int kRanges = 64;
constexpr int kBucketsPerTrie = 1 << kLocalBucketBits;
constexpr int kBuckets = 1 << kBucketBits;

constexpr uint32_t kTokenMask = (1u << kTokenBits) - 1;
constexpr uint32_t kCountMask = (1u << kCountBits) - 1;
constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;

// Refill pacing
constexpr uint64_t kRefillStep = 524288;
constexpr uint64_t kRefillModulo = 9000000;

// First-level entry types
constexpr uint32_t kL1Miss = 0;
constexpr uint32_t kL1Leaf = 1;
constexpr uint32_t kL1Node = 2;

inline uint32_t l1_entry(uint32_t type, uint32_t payload) {
  return (type << 19) | (payload & 0x7FFFF);
}
inline uint32_t l1_type(uint32_t entry) { return (entry >> 19) & 3; }
inline uint32_t l1_payload(uint32_t entry) { return entry & 0x7FFFF; }

// Trie words
inline uint64_t node_word(bool cover, uint32_t base, uint32_t bitmap) {
  return (uint64_t(cover) << 34) | (uint64_t(base & 0x3FFFF) << 16) | (bitmap & 0xFFFF);
}
inline uint64_t leaf_word(uint32_t bucket, uint32_t tail_bits, int tail_length) {
  uint32_t code = (tail_bits << (17 - tail_length)) | (1u << (16 - tail_length));
  return (uint64_t(1) << 35) | (uint64_t(bucket & 0x3FFFF) << 17) | (code & 0x1FFFF);
}
inline bool word_is_leaf(uint64_t word) { return (word >> 35) & 1; }
inline bool node_cover(uint64_t word) { return (word >> 34) & 1; }
inline uint32_t node_base(uint64_t word) { return (word >> 16) & 0x3FFFF; }
inline uint32_t node_bitmap(uint64_t word) { return word & 0xFFFF; }
inline uint32_t leaf_bucket(uint64_t word) { return (word >> 17) & 0x3FFFF; }
inline uint32_t leaf_code(uint64_t word) { return word & 0x1FFFF; }

// Meter and event words
constexpr uint32_t kEventWrap = 0x1;
constexpr uint32_t kEventDrain = 0x2;
constexpr uint32_t kEventRecord = 0x3;
constexpr uint32_t kEventLost = 0x4;

// Event FIFO depth, and the words at which drains stop with every word in flight counted
constexpr int kEventDepth = 4096;
constexpr int kDrainLine = 2000;

enum OpKind { kOpPacket = 0, kOpRefill = 1, kOpHostWrite = 2, kOpHostRead = 3 };

// Register map
constexpr uint32_t kRegId = 0x0000;
constexpr uint32_t kRegVersion = 0x0001;
constexpr uint32_t kRegControl = 0x0002;
constexpr uint32_t kRegStatus = 0x0003;
constexpr uint32_t kRegWdogKick = 0x0004;
constexpr uint32_t kRegWdogTimeout = 0x0005;
constexpr uint32_t kRegCommit = 0x0006;
constexpr uint32_t kRegReuse = 0x0007;
constexpr uint32_t kRegReset = 0x0008;
constexpr uint32_t kRegScratch = 0x0009;
constexpr uint32_t kRegEventLo = 0x0010;
constexpr uint32_t kRegEventHi = 0x0011;
constexpr uint32_t kRegEventCount = 0x0012;
constexpr uint32_t kRegTrieAddr = 0x0020;
constexpr uint32_t kRegTrieDataLo = 0x0021;
constexpr uint32_t kRegTrieDataHi = 0x0022;
constexpr uint32_t kRegTrieCmd = 0x0023;
constexpr uint32_t kRegTrieRdataLo = 0x0024;
constexpr uint32_t kRegTrieRdataHi = 0x0025;
constexpr uint32_t kRegMeterBucket = 0x0030;
constexpr uint32_t kRegMeterW0Lo = 0x0031;
constexpr uint32_t kRegMeterW0Hi = 0x0032;
constexpr uint32_t kRegMeterW1Lo = 0x0033;
constexpr uint32_t kRegMeterW1Hi = 0x0034;
constexpr uint32_t kRegMeterCmd = 0x0035;
constexpr uint32_t kRegPortBase = 0x0100;
constexpr uint32_t kRegRuleBase = 0x1000;
constexpr uint32_t kRegProfileBase = 0x1100;
constexpr uint32_t kRegRangeBase = 0x1200;
constexpr uint32_t kRegL1Base = 0x8000;

constexpr uint32_t kDeviceId = 0x4D535446;

// STATUS bits
constexpr uint32_t kStatusBypass = 1u << 0;
constexpr uint32_t kStatusTxLock = 1u << 1;
constexpr uint32_t kStatusCoreLock = 1u << 2;
constexpr uint32_t kStatusRxcAlive = 0xFu << 4;
constexpr uint32_t kStatusCommitBusy = 1u << 8;
constexpr uint32_t kStatusActiveBank = 1u << 9;
constexpr uint32_t kStatusRefused = 1u << 13;
constexpr uint32_t kStatusTrieBusy = 1u << 14;
constexpr uint32_t kStatusMeterBusy = 1u << 15;
constexpr uint32_t kStatusReuseBusy = 1u << 16;

}  // namespace mastiff
