// Prefix churn on full tries

#pragma once

#include <algorithm>
#include <cstdint>
#include <iostream>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "compiler.h"
#include "lists.h"

namespace mastiff {

// A stream of changes that each move prefixes of one trie to new addresses of the
// same length. A moved prefix takes a bucket freed by an earlier change, so no bucket
// changes owner inside one commit.
class Churn {
 public:
  Churn(const TableSet& first, uint64_t seed) : random_(seed) {
    for (int trie = 0; trie < 2; ++trie) {
      std::vector<uint8_t> used(kBucketsPerTrie, 0);
      for (const auto& prefix : first.prefixes[size_t(trie)]) {
        used[prefix.bucket] = 1;
        present_[size_t(trie)].insert({prefix.address, prefix.length});
      }
      for (uint32_t bucket = 0; bucket < uint32_t(kBucketsPerTrie); ++bucket)
        if (!used[bucket]) spare_[size_t(trie)].push_back(bucket);
    }
  }

  // Moves `count` prefixes longer than 12 bits of `trie`, each to a new address of
  // the same length, or to a new /24 when `to_24` is set. Removed prefixes without a
  // spare bucket for their replacement are dropped.
  TableSet change(const TableSet& current, int trie, size_t count, bool to_24) {
    TableSet next = current;
    PrefixList& list = next.prefixes[size_t(trie)];
    auto& present = present_[size_t(trie)];
    auto& spare = spare_[size_t(trie)];
    std::vector<uint32_t> freed;
    for (size_t k = 0; k < count && !list.empty(); ++k) {
      size_t victim = size_t(random_() % list.size());
      while (list[victim].length <= 12) victim = size_t(random_() % list.size());
      Prefix moved = list[victim];
      present.erase({moved.address, moved.length});
      freed.push_back(moved.bucket);
      list.erase(list.begin() + long(victim));
      if (spare.empty()) continue;

      // draw a new address of that length in unicast space
      int length = to_24 ? 24 : moved.length;
      uint32_t mask = ~uint32_t(0) << (32 - length);
      for (;;) {
        uint32_t address = (0x01000000u + uint32_t(random_() % 0xDF000000u)) & mask;
        if (present.insert({address, length}).second) {
          moved.address = address;
          moved.length = length;
          break;
        }
      }
      moved.bucket = spare.back();
      spare.pop_back();
      list.push_back(moved);
    }
    spare.insert(spare.end(), freed.begin(), freed.end());
    list = normalize(list);
    return next;
  }

 private:
  std::mt19937_64 random_;
  std::array<std::set<std::pair<uint32_t, int>>, 2> present_;
  std::array<std::vector<uint32_t>, 2> spare_;
};

// Stages every commit of a change and checks that no new word lands on a word that the
// active tables may still reach, or inside a relocation window, and that every window
// is free once its commit has completed.
struct StagedChange {
  size_t commits = 0;
  size_t relocations = 0;
  size_t new_words = 0;
  bool safe = true;
};

inline StagedChange stage_checked(Compiler& compiler, const TableSet& next, size_t compact_run = kCompactRun) {
  StagedChange result;
  for (const auto& step : compiler.commit_steps(next, 4096, compact_run)) {
    std::array<std::vector<uint8_t>, 2> used;
    for (int trie = 0; trie < 2; ++trie) {
      const WordAllocator& allocator = compiler.trie(trie).allocator();
      used[size_t(trie)].resize(allocator.limit());
      for (uint32_t address = 0; address < allocator.limit(); ++address)
        used[size_t(trie)][address] = allocator.used(address);
    }
    CommitPlan plan = compiler.stage(step);
    for (const auto& write : plan.trie_writes) {
      uint32_t trie = write.first >> 19, address = write.first & 0x7FFFF;
      const Window& window = step.window[trie];
      if (used[trie][address] || (address >= window.begin && address < window.end)) result.safe = false;
    }
    compiler.commit();
    compiler.complete();
    for (int trie = 0; trie < 2; ++trie) {
      const Window& window = step.window[size_t(trie)];
      for (uint32_t address = window.begin; address < window.end; ++address)
        if (compiler.trie(trie).allocator().used(address)) result.safe = false;
    }
    ++result.commits;
    result.relocations += step.relocation ? 1 : 0;
    result.new_words += plan.trie_writes.size();
  }
  return result;
}

// Plans, stages, commits and completes one change. Returns the number of commits, or
// throws with the step that failed.
inline size_t land(Compiler& compiler, const TableSet& next) {
  auto steps = compiler.commit_steps(next);
  for (size_t step = 0; step < steps.size(); ++step) {
    try {
      compiler.stage(steps[step]);
    } catch (const std::exception& error) {
      throw std::runtime_error("commit " + std::to_string(step + 1) + " of " + std::to_string(steps.size()) +
                               ": " + error.what());
    }
    compiler.commit();
    compiler.complete();
  }
  return steps.size();
}

}  // namespace mastiff
