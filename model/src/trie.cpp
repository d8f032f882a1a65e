// Multibit trie compiler

#include "trie.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <stdexcept>

namespace mastiff {

namespace {

uint32_t prefix_mask(int length) { return length == 0 ? 0 : ~uint32_t(0) << (32 - length); }

// Bits [32-from-count .. ] of ip after skipping `from` leading bits.
uint32_t take_bits(uint32_t ip, int from, int count) {
  if (count == 0) return 0;
  uint64_t shifted = (uint64_t(ip) << from) & 0xFFFFFFFFull;
  return uint32_t(shifted >> (32 - count));
}

int popcount16(uint32_t value) { return __builtin_popcount(value & 0xFFFF); }

}  // namespace

PrefixList normalize(PrefixList list) {
  for (auto& prefix : list) {
    if (prefix.length < 0 || prefix.length > 32) throw std::runtime_error("prefix length out of range");
    if (prefix.bucket >= uint32_t(kBucketsPerTrie)) throw std::runtime_error("bucket above 18 bits");
    prefix.address &= prefix_mask(prefix.length);
  }
  std::sort(list.begin(), list.end(), [](const Prefix& a, const Prefix& b) {
    return a.address != b.address ? a.address < b.address : a.length < b.length;
  });
  for (size_t i = 1; i < list.size(); ++i) {
    if (list[i].address == list[i - 1].address && list[i].length == list[i - 1].length)
      throw std::runtime_error("duplicate prefix " + format_prefix(list[i]));
  }
  return list;
}

Prefix parse_prefix(const std::string& text) {
  unsigned a, b, c, d, length;
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u/%u%c", &a, &b, &c, &d, &length, &tail) != 5 || a > 255 ||
      b > 255 || c > 255 || d > 255 || length > 32)
    throw std::runtime_error("malformed prefix '" + text + "'");
  Prefix prefix;
  prefix.address = (a << 24) | (b << 16) | (c << 8) | d;
  prefix.length = int(length);
  return prefix;
}

std::string format_prefix(const Prefix& prefix) {
  char text[32];
  std::snprintf(text, sizeof text, "%u.%u.%u.%u/%d", prefix.address >> 24, (prefix.address >> 16) & 255,
                (prefix.address >> 8) & 255, prefix.address & 255, prefix.length);
  return text;
}

BruteLpm::BruteLpm(const PrefixList& list) {
  for (const auto& prefix : list)
    by_length_[prefix.length].push_back({prefix.address & prefix_mask(prefix.length), prefix.bucket});
  for (auto& entries : by_length_) std::sort(entries.begin(), entries.end());
}

Match BruteLpm::lookup(uint32_t ip) const {
  for (int length = 32; length >= 0; --length) {
    const auto& entries = by_length_[length];
    if (entries.empty()) continue;
    uint32_t key = ip & prefix_mask(length);
    auto it = std::lower_bound(entries.begin(), entries.end(), std::make_pair(key, uint32_t(0)));
    if (it != entries.end() && it->first == key) return {true, it->second};
  }
  return {};
}

WalkResult TrieImage::walk(uint32_t ip) const {
  WalkResult result;
  uint32_t entry = l1[ip >> 20];
  uint32_t type = l1_type(entry);
  if (type == kL1Leaf) {
    result.hit = true;
    result.bucket = l1_payload(entry) & 0x3FFFF;
    return result;
  }
  if (type != kL1Node) return result;

  uint32_t pointer = l1_payload(entry);
  int consumed = 12;
  int64_t cover_pointer = -1;
  bool matched = false;
  for (;;) {
    uint64_t word = words[pointer];
    ++result.reads;
    if (word_is_leaf(word)) {
      uint32_t code = leaf_code(word);
      if (code != 0) {
        int length = 16 - __builtin_ctz(code);
        if (consumed + length <= 32 && take_bits(ip, consumed, length) == (code >> (17 - length))) {
          matched = true;
          result.bucket = leaf_bucket(word);
        }
      }
      break;
    }
    if (node_cover(word)) cover_pointer = int64_t(node_base(word)) * 2;
    if (consumed >= 32) break;
    uint32_t nibble = take_bits(ip, consumed, 4);
    uint32_t bitmap = node_bitmap(word);
    if (!((bitmap >> nibble) & 1)) break;
    pointer = node_base(word) * 2 + 1 + popcount16(bitmap & ((1u << nibble) - 1));
    consumed += 4;
  }
  if (matched) {
    result.hit = true;
    return result;
  }

  // fall back to the covering leaf
  if (cover_pointer >= 0) {
    ++result.reads;
    result.hit = true;
    result.bucket = leaf_bucket(words[size_t(cover_pointer)]);
  }
  return result;
}

WordAllocator::WordAllocator(size_t limit) : used_(limit, 0) {}

void WordAllocator::set_best_fit(bool on) {
  best_fit_ = on;
  runs_.clear();
  if (!on) return;
  size_t run = 0;
  for (size_t address = 0; address <= used_.size(); ++address) {
    if (address < used_.size() && !blocked(address)) {
      ++run;
      continue;
    }
    if (run) runs_.insert({run, address - run});
    run = 0;
  }
}

int64_t WordAllocator::take_run(std::set<std::pair<size_t, size_t>>::iterator run, size_t position, size_t count) {
  size_t length = run->first, start = run->second;
  runs_.erase(run);
  if (position > start) runs_.insert({position - start, start});
  if (position + count < start + length) runs_.insert({start + length - position - count, position + count});
  for (size_t i = 0; i < count; ++i) used_[position + i] = 1;
  used_count_ += count;
  block_cursor_ = position + count;
  return int64_t(position);
}

int64_t WordAllocator::allocate_block(size_t count, unsigned parity) {
  size_t limit = used_.size();
  if (best_fit_) {
    for (auto run = runs_.lower_bound({count, 0}); run != runs_.end(); ++run) {
      size_t position = run->second + ((run->second & 1) != parity ? 1 : 0);
      if (position + count <= run->second + run->first) return take_run(run, position, count);
    }
    return -1;
  }

  // search from the cursor to the end, then from the start up to the cursor
  auto search = [&](size_t from, size_t to) -> int64_t {
    size_t position = from + ((from & 1) != parity ? 1 : 0);
    while (position < to && position + count <= limit) {
      size_t stop = limit;
      for (size_t i = 0; i < count; ++i) {
        if (blocked(position + i)) {
          stop = position + i;
          break;
        }
      }
      if (stop == limit) return int64_t(position);
      position = stop + 1;
      if ((position & 1) != parity) ++position;
    }
    return -1;
  };
  int64_t found = search(block_cursor_, limit);
  if (found < 0) found = search(0, block_cursor_);
  if (found < 0) return -1;

  size_t position = size_t(found);
  for (size_t i = 0; i < count; ++i) used_[position + i] = 1;
  used_count_ += count;
  block_cursor_ = position + count;
  return found;
}

unsigned WordAllocator::next_parity() const {
  size_t limit = used_.size();
  for (size_t i = 0; i < limit; ++i) {
    size_t position = (block_cursor_ + i) % limit;
    if (!blocked(position)) return unsigned(position & 1);
  }
  return 0;
}

int64_t WordAllocator::allocate_word() {
  size_t limit = used_.size();
  if (best_fit_) return runs_.empty() ? -1 : take_run(runs_.begin(), runs_.begin()->second, 1);
  for (size_t i = 0; i < limit; ++i) {
    size_t position = (word_cursor_ + i) % limit;
    if (!blocked(position)) {
      used_[position] = 1;
      ++used_count_;
      word_cursor_ = position + 1;
      return int64_t(position);
    }
  }
  return -1;
}

size_t WordAllocator::extent() const {
  size_t top = used_.size();
  while (top > 0 && !used_[top - 1]) --top;
  return top;
}

FreeStats WordAllocator::free_stats() const {
  FreeStats stats;
  size_t run = 0;
  for (size_t address = 0; address <= used_.size(); ++address) {
    if (address < used_.size() && !used_[address]) {
      ++run;
      continue;
    }
    if (run == 0) continue;
    stats.free_words += run;
    ++stats.runs;
    if (run == 1) ++stats.single_words;
    stats.largest_run = std::max(stats.largest_run, run);
    run = 0;
  }
  return stats;
}

void WordAllocator::release(uint32_t address) {
  if (used_[address]) {
    used_[address] = 0;
    --used_count_;
  }
}

namespace {

// Tree of one first-level entry before it is placed in SRAM words
struct TreeBuilder {
  struct Child {
    enum Kind { kNone, kLeaf, kNode } kind = kNone;
    uint32_t bucket = 0;
    uint32_t tail_bits = 0;
    int tail_length = 0;
    int node = -1;
  };
  struct Node {
    int depth = 0;
    bool cover = false;
    uint32_t cover_bucket = 0;
    Child child[16];
  };

  std::vector<Node> nodes;

  // Builds one slot whose range starts at bit `slot_depth`. A prefix that ends inside
  // the parent's nibble arrives here as `expanded`, one copy per slot it spans.
  Child make_child(int slot_depth, const Prefix* expanded, const std::vector<Prefix>& deeper) {
    Child child;
    if (!expanded && deeper.empty()) return child;
    if (deeper.empty()) {
      child.kind = Child::kLeaf;
      child.bucket = expanded->bucket;
      return child;
    }
    if (!expanded && deeper.size() == 1) {
      const Prefix& only = deeper.front();
      child.kind = Child::kLeaf;
      child.bucket = only.bucket;
      child.tail_length = only.length - slot_depth;
      child.tail_bits = take_bits(only.address, slot_depth, child.tail_length);
      return child;
    }
    child.kind = Child::kNode;
    child.node = make_node(slot_depth, expanded, deeper);
    return child;
  }

  int make_node(int depth, const Prefix* cover, const std::vector<Prefix>& inner) {
    int index = int(nodes.size());
    nodes.emplace_back();
    nodes[index].depth = depth;
    if (cover) {
      nodes[index].cover = true;
      nodes[index].cover_bucket = cover->bucket;
    }

    // sort prefixes into the 16 slots
    const Prefix* expanded[16] = {};
    std::vector<Prefix> deeper[16];
    for (const auto& prefix : inner) {
      uint32_t nibble = take_bits(prefix.address, depth, 4);
      if (prefix.length <= depth + 4) {
        uint32_t span = 1u << (depth + 4 - prefix.length);
        for (uint32_t slot = nibble; slot < nibble + span; ++slot) {
          if (!expanded[slot] || expanded[slot]->length < prefix.length) expanded[slot] = &prefix;
        }
      } else {
        deeper[nibble].push_back(prefix);
      }
    }
    for (int slot = 0; slot < 16; ++slot) {
      Child child = make_child(depth + 4, expanded[slot], deeper[slot]);
      nodes[index].child[slot] = child;
    }
    return index;
  }
};

}  // namespace

Trie::Trie() : owned_(kL1Entries) {}

namespace {

// Prefixes grouped by first-level entry.
struct Grouped {
  std::vector<std::vector<Prefix>> inner = std::vector<std::vector<Prefix>>(kL1Entries);
  std::vector<Prefix> covering = std::vector<Prefix>(kL1Entries);
  std::vector<uint8_t> has_covering = std::vector<uint8_t>(kL1Entries, 0);
};

Grouped group(const PrefixList& list) {
  Grouped grouped;
  std::vector<Prefix> by_length = list;
  std::stable_sort(by_length.begin(), by_length.end(),
                   [](const Prefix& a, const Prefix& b) { return a.length < b.length; });
  for (const auto& prefix : by_length) {
    if (prefix.length > 12) {
      grouped.inner[prefix.address >> 20].push_back(prefix);
      continue;
    }
    uint32_t first = prefix.address >> 20;
    uint32_t span = 1u << (12 - prefix.length);
    for (uint32_t index = first; index < first + span; ++index) {
      grouped.covering[index] = prefix;
      grouped.has_covering[index] = 1;
    }
  }
  return grouped;
}

bool same_group(const Grouped& a, const Grouped& b, uint32_t index) {
  if (a.has_covering[index] != b.has_covering[index]) return false;
  if (a.has_covering[index]) {
    const Prefix& x = a.covering[index];
    const Prefix& y = b.covering[index];
    if (x.address != y.address || x.length != y.length || x.bucket != y.bucket) return false;
  }
  const auto& x = a.inner[index];
  const auto& y = b.inner[index];
  if (x.size() != y.size()) return false;
  for (size_t i = 0; i < x.size(); ++i) {
    if (x[i].address != y[i].address || x[i].length != y[i].length || x[i].bucket != y[i].bucket) return false;
  }
  return true;
}

// One first-level entry that points at an SRAM word
struct PendingRoot {
  uint32_t index;
  int tree = -1;
  uint64_t word = 0;
  int64_t address = -1;
};

// One node's block: the covering leaf, when present, then a word per child
struct PendingBlock {
  int tree;
  int node;
  size_t count;
  unsigned start;
  int64_t address = -1;
};

}  // namespace

// Builds the first-level entries listed in `indices` in three steps: every tree, then
// the address of every block and root word, then the words themselves.
static void build_entries(const Grouped& grouped, const std::vector<uint32_t>& indices, WordAllocator& allocator,
                          TrieImage& image, std::vector<std::vector<uint32_t>>& owned, TrieStats& stats,
                          std::vector<std::pair<uint32_t, uint32_t>>& entries, std::vector<uint32_t>* written) {
  std::vector<TreeBuilder> trees;
  std::vector<uint32_t> tree_owner;
  std::vector<PendingRoot> roots;
  std::vector<size_t> owned_before;
  for (uint32_t index : indices) owned_before.push_back(owned[index].size());

  // build the trees
  for (uint32_t index : indices) {
    const auto& inner = grouped.inner[index];
    const Prefix* cover = grouped.has_covering[index] ? &grouped.covering[index] : nullptr;
    if (inner.empty()) {
      entries.push_back({index, cover ? l1_entry(kL1Leaf, cover->bucket) : l1_entry(kL1Miss, 0)});
    } else if (!cover && inner.size() == 1 && inner[0].length - 12 <= 16) {
      int length = inner[0].length - 12;
      PendingRoot root;
      root.index = index;
      root.word = leaf_word(inner[0].bucket, take_bits(inner[0].address, 12, length), length);
      roots.push_back(root);
      ++stats.leaves;
    } else {
      trees.emplace_back();
      tree_owner.push_back(index);
      trees.back().make_node(12, cover, inner);
      PendingRoot root;
      root.index = index;
      root.tree = int(trees.size()) - 1;
      roots.push_back(root);
    }
  }

  // sort the blocks by the parity of their first and their next free word
  std::vector<PendingBlock> blocks;
  std::vector<std::vector<size_t>> block_of(trees.size());
  std::vector<size_t> queues[2][2];
  for (size_t t = 0; t < trees.size(); ++t) {
    for (size_t n = 0; n < trees[t].nodes.size(); ++n) {
      const auto& node = trees[t].nodes[n];
      size_t count = node.cover ? 1 : 0;
      for (const auto& child : node.child) count += child.kind != TreeBuilder::Child::kNone ? 1 : 0;
      unsigned start = node.cover ? 0 : 1;
      block_of[t].push_back(blocks.size());
      queues[start][(start + count) & 1].push_back(blocks.size());
      blocks.push_back({int(t), int(n), count, start});
    }
  }
  for (auto& row : queues)
    for (auto& queue : row) std::reverse(queue.begin(), queue.end());

  // place blocks whose start parity matches the next free word. A block with a
  // covering leaf starts on an even word and any other block on an odd word, so a
  // root word or, failing that, a hole turns the parity when no block fits.
  size_t next_root = 0;
  auto region_full = [&]() {
    for (const auto& block : blocks)
      if (block.address >= 0)
        for (size_t i = 0; i < block.count; ++i) allocator.release(uint32_t(block.address) + uint32_t(i));
    for (const auto& root : roots)
      if (root.address >= 0) allocator.release(uint32_t(root.address));
    throw std::runtime_error("trie region full");
  };
  for (;;) {
    unsigned parity = allocator.next_parity();
    std::vector<size_t>* queue = nullptr;
    if (!queues[parity][parity].empty())
      queue = &queues[parity][parity];
    else if (!queues[parity][1 - parity].empty())
      queue = &queues[parity][1 - parity];
    if (!queue && next_root < roots.size()) {
      roots[next_root].address = allocator.allocate_block(1, parity);
      if (roots[next_root].address < 0) region_full();
      ++next_root;
      continue;
    }
    for (unsigned start = 0; start < 2 && !queue; ++start)
      for (unsigned end = 0; end < 2 && !queue; ++end)
        if (!queues[start][end].empty()) queue = &queues[start][end];
    if (!queue) break;
    PendingBlock& block = blocks[queue->back()];
    queue->pop_back();
    block.address = allocator.allocate_block(block.count, block.start);
    if (block.address < 0) region_full();
  }
  for (; next_root < roots.size(); ++next_root) {
    roots[next_root].address = allocator.allocate_word();
    if (roots[next_root].address < 0) region_full();
  }

  // write every block: the covering leaf at base*2, the children from base*2 + 1
  auto node_word_of = [&](size_t t, int n) {
    const PendingBlock& block = blocks[block_of[t][size_t(n)]];
    const auto& node = trees[t].nodes[size_t(n)];
    uint32_t bitmap = 0;
    for (int slot = 0; slot < 16; ++slot)
      if (node.child[slot].kind != TreeBuilder::Child::kNone) bitmap |= 1u << slot;
    return node_word(node.cover, uint32_t(block.address) >> 1, bitmap);
  };
  for (const auto& block : blocks) {
    const auto& node = trees[size_t(block.tree)].nodes[size_t(block.node)];
    std::vector<uint32_t>& words = owned[tree_owner[size_t(block.tree)]];
    uint32_t address = uint32_t(block.address);
    if (node.cover) {
      image.words[address] = leaf_word(node.cover_bucket, 0, 0);
      words.push_back(address++);
      ++stats.cover_leaves;
    }
    for (const auto& child : node.child) {
      if (child.kind == TreeBuilder::Child::kNone) continue;
      if (child.kind == TreeBuilder::Child::kLeaf) {
        image.words[address] = leaf_word(child.bucket, child.tail_bits, child.tail_length);
        ++stats.leaves;
      } else {
        image.words[address] = node_word_of(size_t(block.tree), child.node);
      }
      words.push_back(address++);
    }
    ++stats.nodes;
  }

  // write the root words and point the first level at them
  for (const auto& root : roots) {
    image.words[size_t(root.address)] = root.tree >= 0 ? node_word_of(size_t(root.tree), 0) : root.word;
    owned[root.index].push_back(uint32_t(root.address));
    entries.push_back({root.index, l1_entry(kL1Node, uint32_t(root.address))});
  }

  if (written)
    for (size_t i = 0; i < indices.size(); ++i)
      for (size_t k = owned_before[i]; k < owned[indices[i]].size(); ++k) written->push_back(owned[indices[i]][k]);
}

TrieStats Trie::load(const PrefixList& list) {
  list_ = normalize(list);
  image_ = TrieImage();
  allocator_ = WordAllocator();
  owned_.assign(kL1Entries, {});
  TrieStats stats;
  Grouped grouped = group(list_);
  std::vector<uint32_t> indices(kL1Entries);
  for (uint32_t i = 0; i < uint32_t(kL1Entries); ++i) indices[i] = i;
  std::vector<std::pair<uint32_t, uint32_t>> entries;
  build_entries(grouped, indices, allocator_, image_, owned_, stats, entries, nullptr);
  for (const auto& entry : entries) image_.l1[entry.first] = entry.second;
  stats.words_used = allocator_.used_count();
  stats.extent = allocator_.extent();
  stats.padding = stats.extent - stats.words_used;
  stats.worst_reads = worst_reads();
  return stats;
}

TrieUpdate Trie::update(const PrefixList& new_list, const std::vector<uint32_t>& relocate, Window keep_out) {
  PrefixList next = normalize(new_list);
  Grouped before = group(list_);
  Grouped after = group(next);
  std::vector<uint8_t> moved(kL1Entries, 0);
  for (uint32_t index : relocate) moved.at(index) = 1;
  std::vector<uint32_t> changed;
  for (uint32_t index = 0; index < uint32_t(kL1Entries); ++index)
    if (moved[index] || !same_group(before, after, index)) changed.push_back(index);

  // keep the old words of each changed entry until the commit completes
  TrieUpdate update;
  std::vector<std::vector<uint32_t>> old_owned(kL1Entries);
  for (uint32_t index : changed) old_owned[index].swap(owned_[index]);

  TrieStats stats;
  std::vector<uint32_t> written;
  allocator_.set_fence(keep_out);
  allocator_.set_best_fit(true);
  try {
    build_entries(after, changed, allocator_, image_, owned_, stats, update.l1_entries, &written);
  } catch (...) {
    allocator_.set_best_fit(false);
    allocator_.set_fence({});
    for (uint32_t index : changed) {
      for (uint32_t address : owned_[index]) allocator_.release(address);
      owned_[index].swap(old_owned[index]);
    }
    throw;
  }
  allocator_.set_best_fit(false);
  allocator_.set_fence({});
  for (uint32_t address : written) update.word_writes.push_back({address, image_.words[address]});
  for (uint32_t index : changed)
    for (uint32_t address : old_owned[index]) update.freed_words.push_back(address);
  for (const auto& entry : update.l1_entries) image_.l1[entry.first] = entry.second;
  list_ = next;
  return update;
}

std::vector<Trie::EntryChange> Trie::changes(const PrefixList& new_list) const {
  PrefixList next = normalize(new_list);
  Grouped before = group(list_);
  Grouped after = group(next);

  // build each changed entry alone into scratch words to measure it
  std::vector<EntryChange> result;
  TrieImage scratch;
  std::vector<std::vector<uint32_t>> owned(kL1Entries);
  TrieStats stats;
  std::vector<std::pair<uint32_t, uint32_t>> entries;
  for (uint32_t index = 0; index < uint32_t(kL1Entries); ++index) {
    if (same_group(before, after, index)) continue;
    WordAllocator allocator(size_t(1) << 17);
    build_entries(after, {index}, allocator, scratch, owned, stats, entries, nullptr);
    result.push_back({index, allocator.extent(), owned_[index].size()});
  }
  return result;
}

std::vector<uint32_t> Trie::entries_in(Window window) const {
  std::vector<uint32_t> result;
  for (uint32_t index = 0; index < uint32_t(kL1Entries); ++index)
    for (uint32_t address : owned_[index])
      if (address >= window.begin && address < window.end) {
        result.push_back(index);
        break;
      }
  return result;
}

void Trie::complete(const TrieUpdate& update) {
  for (uint32_t address : update.freed_words) allocator_.release(address);
}

namespace {

int worst_from(const TrieImage& image, uint32_t pointer, int consumed, int reads, bool cover) {
  uint64_t word = image.words[pointer];
  ++reads;
  if (word_is_leaf(word)) {
    int length = leaf_code(word) ? 16 - __builtin_ctz(leaf_code(word)) : 0;
    return reads + ((length > 0 && cover) ? 1 : 0);
  }
  bool here = cover || node_cover(word);
  uint32_t bitmap = node_bitmap(word);
  int worst = (bitmap != 0xFFFF && here) ? reads + 1 : reads;
  uint32_t child = node_base(word) * 2 + 1;
  for (int slot = 0; slot < 16; ++slot) {
    if (!((bitmap >> slot) & 1)) continue;
    worst = std::max(worst, worst_from(image, child++, consumed + 4, reads, here));
  }
  return worst;
}

}  // namespace

int Trie::worst_reads() const {
  int worst = 0;
  for (uint32_t entry : image_.l1)
    if (l1_type(entry) == kL1Node) worst = std::max(worst, worst_from(image_, l1_payload(entry), 12, 0, false));
  return worst;
}

}  // namespace mastiff
