// Multibit trie compiler

#pragma once

#include <array>
#include <cstdint>
#include <set>
#include <string>
#include <vector>

#include "format.h"

namespace mastiff {

// One prefix of a list. The bucket is the local 18-bit bucket of its trie.
struct Prefix {
  uint32_t address = 0;
  int length = 0;
  uint32_t bucket = 0;
};

using PrefixList = std::vector<Prefix>;

// Clears the host bits of every prefix, sorts the list by address and length and
// throws std::runtime_error on a duplicate prefix or a bucket above 18 bits.
PrefixList normalize(PrefixList list);

// Parses "a.b.c.d/len" into a prefix with bucket 0. Throws on a malformed string.
Prefix parse_prefix(const std::string& text);
std::string format_prefix(const Prefix& prefix);

// Longest-prefix match by brute force over a normalized list.
struct Match {
  bool hit = false;
  uint32_t bucket = 0;
};
class BruteLpm {
 public:
  explicit BruteLpm(const PrefixList& list);
  Match lookup(uint32_t ip) const;

 private:
  std::array<std::vector<std::pair<uint32_t, uint32_t>>, 33> by_length_;
};

// Result of a walk as the hardware performs it.
struct WalkResult {
  bool hit = false;
  uint32_t bucket = 0;
  int reads = 0;
};

// The SRAM words and first-level table of one trie.
struct TrieImage {
  std::vector<uint64_t> words = std::vector<uint64_t>(kTrieRegionWords, 0);
  std::array<uint32_t, kL1Entries> l1{};

  WalkResult walk(uint32_t ip) const;
};

// Words [begin, end) of a trie region. A relocation keeps new words out of it.
struct Window {
  uint32_t begin = 0;
  uint32_t end = 0;
};

// Free words of a region and how they are broken up.
struct FreeStats {
  size_t free_words = 0;
  size_t runs = 0;
  size_t single_words = 0;
  size_t largest_run = 0;
};

// Word allocator over the 512K-word region of one trie. A block starts on a word of
// the parity it asks for, the first such run of free words at or after the cursor.
class WordAllocator {
 public:
  explicit WordAllocator(size_t limit = kTrieRegionWords);
  int64_t allocate_block(size_t count, unsigned parity);
  int64_t allocate_word();

  // Parity of the first free word at or after the cursor.
  unsigned next_parity() const;

  void release(uint32_t address);
  bool used(uint32_t address) const { return used_[address] != 0; }
  size_t used_count() const { return used_count_; }
  size_t limit() const { return used_.size(); }

  // No word in the window is handed out until the fence is cleared.
  void set_fence(Window window) { fence_ = window; }

  // Hands out the shortest free run that fits instead of the first one after the
  // cursor, until the mode is cleared. Set the fence first.
  void set_best_fit(bool on);

  // One past the highest used word. Holes below it count as used, because only
  // single root words can fill them.
  size_t extent() const;
  FreeStats free_stats() const;

 private:
  bool blocked(size_t address) const {
    return used_[address] != 0 || (address >= fence_.begin && address < fence_.end);
  }

  int64_t take_run(std::set<std::pair<size_t, size_t>>::iterator run, size_t position, size_t count);

  std::vector<uint8_t> used_;
  size_t used_count_ = 0;
  size_t block_cursor_ = 0;
  size_t word_cursor_ = 0;
  Window fence_;
  bool best_fit_ = false;
  std::set<std::pair<size_t, size_t>> runs_;  // length and first word of every free run
};

// Counts of one build or update.
struct TrieStats {
  size_t words_used = 0;
  size_t extent = 0;
  size_t nodes = 0;
  size_t leaves = 0;
  size_t cover_leaves = 0;
  size_t padding = 0;
  int worst_reads = 0;
};

// Trie writes of one copy-on-write change. The new words are unreachable from the
// active tables until the commit. The freed words may be reused only after the
// commit has completed.
struct TrieUpdate {
  std::vector<std::pair<uint32_t, uint64_t>> word_writes;
  std::vector<std::pair<uint32_t, uint32_t>> l1_entries;
  std::vector<uint32_t> freed_words;
};

// One trie as the host keeps it: the prefix list, the image and the words owned
// by each first-level entry. Every change rebuilds the subtrees of the first-level
// entries that it touches into free words.
class Trie {
 public:
  Trie();

  // Builds the whole trie into an empty region. Throws std::runtime_error when the
  // region is full.
  TrieStats load(const PrefixList& list);

  // Builds the subtrees that differ between the current list and new_list into free
  // words and makes new_list current. Throws when the free words do not suffice. The
  // entries in `relocate` are rebuilt as well, and no new word lands in `keep_out`.
  TrieUpdate update(const PrefixList& new_list, const std::vector<uint32_t>& relocate = {},
                    Window keep_out = {});

  // Returns the freed words of a completed update to the allocator.
  void complete(const TrieUpdate& update);

  // First-level entries that differ between the current list and new_list, with the
  // words that each rebuilt entry would take (padding included) and the words that it
  // holds now.
  struct EntryChange {
    uint32_t index;
    size_t new_words;
    size_t old_words;
  };
  std::vector<EntryChange> changes(const PrefixList& new_list) const;

  const TrieImage& image() const { return image_; }
  const PrefixList& prefixes() const { return list_; }
  size_t words_used() const { return allocator_.used_count(); }
  size_t extent() const { return allocator_.extent(); }
  FreeStats free_stats() const { return allocator_.free_stats(); }
  const WordAllocator& allocator() const { return allocator_; }

  // First-level entries that own a word in the window, and the words each owns.
  std::vector<uint32_t> entries_in(Window window) const;
  size_t entry_words(uint32_t index) const { return owned_[index].size(); }

  // Worst-case SRAM reads of any walk in the current image.
  int worst_reads() const;

 private:
  PrefixList list_;
  TrieImage image_;
  WordAllocator allocator_;
  std::vector<std::vector<uint32_t>> owned_;
};

}  // namespace mastiff
