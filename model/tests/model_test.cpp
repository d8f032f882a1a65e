// Model tests

#include <dirent.h>
#include <sys/stat.h>

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "capacity.h"
#include "check.h"
#include "churn.h"
#include "compiler.h"
#include "emulator.h"
#include "frame.h"
#include "lists.h"
#include "meter.h"
#include "stimulus.h"
#include "tables.h"
#include "trie.h"

using namespace mastiff;

namespace {

int passed = 0;
int failed = 0;
bool broken = false;

void expect(bool condition, const std::string& name, const std::string& detail = "") {
  if (condition) {
    ++passed;
    std::cout << "PASS " << name << "\n";
  } else {
    ++failed;
    std::cout << "FAIL " << name << (detail.empty() ? "" : ": " + detail) << "\n";
  }
}

template <typename T>
void expect_equal(const T& actual, const T& wanted, const std::string& name) {
  std::ostringstream detail;
  detail << "got " << actual << ", expected " << wanted;
  expect(actual == wanted, name, detail.str());
}

// Compares the hardware walk with the brute-force match on edges and random addresses.
size_t walk_mismatches(const TrieImage& image, const PrefixList& list, size_t probes, uint64_t seed, int* deepest) {
  BruteLpm lpm(list);
  std::mt19937_64 random(seed);
  size_t wrong = 0;
  auto probe = [&](uint32_t ip) {
    WalkResult walk = image.walk(ip);
    Match match = lpm.lookup(ip);
    if (deepest) *deepest = std::max(*deepest, walk.reads);
    if (walk.hit != match.hit || (walk.hit && walk.bucket != match.bucket)) ++wrong;
  };
  for (const auto& prefix : list) {
    uint32_t span = prefix.length == 0 ? ~0u : (prefix.length == 32 ? 0 : (~0u >> prefix.length));
    probe(prefix.address);
    probe(prefix.address | span);
    probe(prefix.address - 1);
    probe(prefix.address + span + 1);
  }
  for (size_t i = 0; i < probes; ++i) probe(uint32_t(random()));
  return wrong;
}

void test_trie_random() {
  std::cout << "-- trie walk against brute-force match\n";
  struct Mix {
    int shortest, longest;
    double nested;
  };
  const Mix mixes[] = {{8, 32, 0.5}, {16, 24, 0.8}, {20, 32, 0.3}, {1, 16, 0.6}, {24, 32, 0.9}};
  uint64_t seed = 1;
  for (const auto& mix : mixes) {
    for (int round = 0; round < 2; ++round, ++seed) {
      PrefixList list = random_list(3000, mix.shortest, mix.longest, seed, mix.nested);
      Trie trie;
      TrieStats stats = trie.load(list);
      int deepest = 0;
      size_t wrong = walk_mismatches(trie.image(), trie.prefixes(), 200000, seed, &deepest);
      std::string name = "trie_random lengths " + std::to_string(mix.shortest) + ".." + std::to_string(mix.longest) +
                         " seed " + std::to_string(seed);
      expect(wrong == 0, name + " matches", std::to_string(wrong) + " mismatches");
      expect(stats.worst_reads <= kWalkReadLimit && deepest <= stats.worst_reads, name + " walk depth",
             "worst " + std::to_string(stats.worst_reads) + ", deepest probe " + std::to_string(deepest));
    }
  }
}

void test_trie_corners() {
  std::cout << "-- trie corner cases\n";
  auto build = [](std::vector<std::string> texts) {
    PrefixList list;
    uint32_t bucket = 1;
    for (const auto& text : texts) {
      Prefix prefix = parse_prefix(text);
      prefix.bucket = bucket++;
      list.push_back(prefix);
    }
    return list;
  };
  const std::vector<std::vector<std::string>> cases = {
      {"0.0.0.0/0"},
      {"0.0.0.0/0", "10.1.2.3/32"},
      {"10.0.0.0/12"},
      {"10.0.0.0/12", "10.0.0.0/13", "10.8.0.0/14", "10.0.0.0/16", "10.0.0.0/20"},
      {"10.1.2.3/32"},
      {"10.1.2.0/24"},
      {"10.1.2.0/24", "10.1.2.128/25", "10.1.2.130/31", "10.1.2.131/32"},
      {"192.168.0.0/17", "192.168.0.0/18", "192.168.0.0/19", "192.168.0.0/20", "192.168.0.0/21"},
      {"172.16.0.0/13", "172.20.0.0/30"},
      {"1.0.0.0/8", "1.2.0.0/16", "1.2.3.0/24", "1.2.3.4/32", "1.255.255.255/32"},
  };
  for (size_t i = 0; i < cases.size(); ++i) {
    Trie trie;
    TrieStats stats = trie.load(build(cases[i]));
    size_t wrong = walk_mismatches(trie.image(), trie.prefixes(), 20000, i, nullptr);
    expect(wrong == 0 && stats.worst_reads <= kWalkReadLimit, "trie_corner " + cases[i].front() + " and " +
                                                                   std::to_string(cases[i].size() - 1) + " more",
           std::to_string(wrong) + " mismatches");
  }

  // a lone /32 needs a root node, a lone /24 is reached straight from the first level
  Trie lone;
  lone.load(build({"10.1.2.3/32"}));
  expect_equal(l1_type(lone.image().l1[0x0A0]), kL1Node, "trie_corner lone /32 first-level entry is a node");
  expect(!word_is_leaf(lone.image().words[l1_payload(lone.image().l1[0x0A0])]), "trie_corner lone /32 root is a node");
  Trie direct;
  direct.load(build({"10.1.2.0/24"}));
  expect(word_is_leaf(direct.image().words[l1_payload(direct.image().l1[0x0A0])]),
         "trie_corner lone /24 first-level entry points at its leaf");

  // a damaged node must be noticed by the same comparison
  Trie damaged;
  damaged.load(random_list(2000, 16, 32, 99, 0.5));
  TrieImage image = damaged.image();
  for (uint32_t entry : image.l1) {
    if (l1_type(entry) != kL1Node) continue;
    uint64_t& word = image.words[l1_payload(entry)];
    if (word_is_leaf(word)) continue;
    word ^= 1u << __builtin_ctz(node_bitmap(word));
    break;
  }
  expect(walk_mismatches(image, damaged.prefixes(), 20000, 5, nullptr) > 0, "trie_corner damaged bitmap is caught");
}

// Walks an image from the node words alone. Children sit at base*2 + 1 + rank, or at
// base*2 + cover + rank when `padded_rule` is set, the rule that kept blocks on even words.
Match decode_walk(const TrieImage& image, uint32_t ip, bool padded_rule) {
  uint32_t entry = image.l1[ip >> 20];
  if (l1_type(entry) == kL1Leaf) return {true, l1_payload(entry) & 0x3FFFF};
  if (l1_type(entry) != kL1Node) return {};
  uint32_t pointer = l1_payload(entry);
  int consumed = 12;
  int64_t cover = -1;
  for (int reads = 0; reads < 8; ++reads) {
    uint64_t word = image.words[pointer];
    if (word_is_leaf(word)) {
      uint32_t code = leaf_code(word);
      int length = code ? 16 - __builtin_ctz(code) : -1;
      uint32_t bits = length > 0 ? uint32_t(((uint64_t(ip) << consumed) & 0xFFFFFFFFull) >> (32 - length)) : 0;
      if (length >= 0 && consumed + length <= 32 && bits == (code >> (17 - length))) return {true, leaf_bucket(word)};
      break;
    }
    uint32_t base = uint32_t(word >> 16) & 0x3FFFF;
    bool has_cover = (word >> 34) & 1;
    uint32_t bitmap = uint32_t(word) & 0xFFFF;
    if (has_cover) cover = int64_t(base) * 2;
    uint32_t nibble = uint32_t(((uint64_t(ip) << consumed) & 0xFFFFFFFFull) >> 28);
    if (consumed >= 32 || !((bitmap >> nibble) & 1)) break;
    uint32_t offset = padded_rule ? (has_cover ? 1 : 0) : 1;
    pointer = (base * 2 + offset + uint32_t(__builtin_popcount(bitmap & ((1u << nibble) - 1)))) & 0x7FFFF;
    consumed += 4;
  }
  if (cover >= 0) return {true, leaf_bucket(image.words[size_t(cover)])};
  return {};
}

void test_trie_format() {
  std::cout << "-- trie child address rule\n";
  PrefixList list = random_list(6000, 8, 32, 23, 0.8);
  Trie trie;
  TrieStats stats = trie.load(list);
  BruteLpm lpm(trie.prefixes());
  std::mt19937_64 random(23);
  size_t wrong = 0, wrong_padded = 0, probes = 0;
  auto probe = [&](uint32_t ip) {
    Match match = lpm.lookup(ip);
    Match walk = decode_walk(trie.image(), ip, false);
    Match padded = decode_walk(trie.image(), ip, true);
    ++probes;
    if (walk.hit != match.hit || (walk.hit && walk.bucket != match.bucket)) ++wrong;
    if (padded.hit != match.hit || (padded.hit && padded.bucket != match.bucket)) ++wrong_padded;
  };
  for (const auto& prefix : trie.prefixes()) {
    uint32_t span = prefix.length == 0 ? ~0u : (prefix.length == 32 ? 0 : (~0u >> prefix.length));
    probe(prefix.address);
    probe(prefix.address | span);
  }
  for (int i = 0; i < 100000; ++i) probe(uint32_t(random()));
  std::cout << "decoded " << probes << " walks, " << stats.cover_leaves << " covering leaves\n";
  expect(stats.cover_leaves > 0, "trie_format list has covering leaves", std::to_string(stats.cover_leaves));
  expect(wrong == 0, "trie_format children start at base*2 + 1", std::to_string(wrong) + " mismatches");
  expect(wrong_padded > 0, "trie_format padded rule is told apart", std::to_string(wrong_padded) + " mismatches");

  // mark the owner of every reachable word: its parent node word, or the first level
  const TrieImage& image = trie.image();
  const int64_t kFirstLevel = -2;
  std::vector<int64_t> owner(kTrieRegionWords, -1);
  std::vector<uint32_t> pending;
  size_t claimed_twice = 0, covered = 0, cover_is_leaf = 0;
  auto claim = [&](uint32_t address, int64_t by) {
    if (owner[address] != -1) ++claimed_twice;
    owner[address] = by;
  };
  for (uint32_t entry : image.l1) {
    if (l1_type(entry) != kL1Node) continue;
    claim(l1_payload(entry), kFirstLevel);
    pending.push_back(l1_payload(entry));
  }
  while (!pending.empty()) {
    uint32_t address = pending.back();
    pending.pop_back();
    uint64_t word = image.words[address];
    if (word_is_leaf(word)) continue;
    uint32_t base = node_base(word);
    if (node_cover(word)) {
      ++covered;
      cover_is_leaf += word_is_leaf(image.words[base * 2]) && leaf_code(image.words[base * 2]) == 0x10000;
      claim(base * 2, address);
    }
    for (int rank = 0; rank < __builtin_popcount(node_bitmap(word)); ++rank) {
      claim(base * 2 + 1 + uint32_t(rank), address);
      pending.push_back(base * 2 + 1 + uint32_t(rank));
    }
  }

  // count blocks without a covering leaf that start right after another block
  size_t shared = 0;
  for (uint32_t address = 0; address < uint32_t(kTrieRegionWords); ++address) {
    uint64_t word = image.words[address];
    if (owner[address] == -1 || word_is_leaf(word) || node_cover(word)) continue;
    int64_t neighbour = owner[node_base(word) * 2];
    if (neighbour != -1 && neighbour != int64_t(address)) ++shared;
  }
  expect(claimed_twice == 0, "trie_format no word reached twice", std::to_string(claimed_twice) + " words");
  expect(covered > 0 && cover_is_leaf == covered, "trie_format covering leaf at base*2",
         std::to_string(cover_is_leaf) + " of " + std::to_string(covered));
  expect(shared > 0, "trie_format blocks pack back to back", std::to_string(shared) + " blocks share a pair");
}

void test_capacity() {
  std::cout << "-- capacity lists\n";
  for (const auto& name : capacity_list_names()) {
    CapacityResult result = measure_capacity(name);
    std::ostringstream line;
    line << "capacity_" << name << " " << result.stats.extent << " of " << kTrieWordLimit << " words ("
         << result.stats.words_used << " written), worst walk " << result.stats.worst_reads << ", "
         << result.mismatches << " mismatches";
    expect(result.good, line.str());
  }
}

void test_copy_on_write() {
  std::cout << "-- copy-on-write updates\n";
  std::mt19937_64 random(17);
  PrefixList list = random_list(4000, 8, 32, 17, 0.5);
  Trie trie;
  trie.load(list);
  list = trie.prefixes();
  for (int round = 0; round < 8; ++round) {
    PrefixList next = list;
    std::set<uint32_t> used;
    for (const auto& prefix : next) used.insert(prefix.bucket);
    for (int k = 0; k < 40 && !next.empty(); ++k) next.erase(next.begin() + long(random() % next.size()));
    PrefixList added = random_list(40, 12, 32, random(), 0.0);
    uint32_t bucket = 5000;
    for (auto prefix : added) {
      bool clash = false;
      for (const auto& old : next) clash = clash || (old.address == prefix.address && old.length == prefix.length);
      if (clash) continue;
      while (used.count(bucket)) ++bucket;
      prefix.bucket = bucket;
      used.insert(bucket);
      next.push_back(prefix);
    }

    // the old first level must still see the old tables after the new words are written
    auto old_l1 = trie.image().l1;
    TrieUpdate update = trie.update(next);
    TrieImage old_view = trie.image();
    old_view.l1 = old_l1;
    std::string name = "copy_on_write round " + std::to_string(round);
    expect(walk_mismatches(old_view, list, 20000, uint64_t(round), nullptr) == 0, name + " old tables intact");
    expect(walk_mismatches(trie.image(), trie.prefixes(), 20000, uint64_t(round), nullptr) == 0,
           name + " new tables match");
    std::set<uint32_t> written;
    for (const auto& write : update.word_writes) written.insert(write.first);
    bool overlap = false;
    for (uint32_t address : update.freed_words) overlap = overlap || written.count(address);
    expect(!overlap, name + " new words avoid the words still in use");
    trie.complete(update);
    list = trie.prefixes();
  }
}

void test_commit_steps() {
  std::cout << "-- a change split into several commits\n";
  TableSet first;
  first.prefixes[0] = random_list(40000, 24, 24, 41, 0.0);
  first.prefixes[1] = random_list(1000, 16, 32, 42, 0.3);
  Compiler compiler;
  compiler.stage(first);
  compiler.commit();
  compiler.complete();

  // drop a third of the source prefixes and add as many new ones with new buckets
  TableSet next = compiler.current();
  std::mt19937_64 random(43);
  std::shuffle(next.prefixes[0].begin(), next.prefixes[0].end(), random);
  next.prefixes[0].resize(27000);
  std::set<std::pair<uint32_t, int>> present;
  for (const auto& prefix : compiler.current().prefixes[0]) present.insert({prefix.address, prefix.length});
  uint32_t bucket = 40000;
  for (auto prefix : random_list(16000, 24, 24, 44, 0.0)) {
    if (present.count({prefix.address, prefix.length}) || bucket == 53000) continue;
    prefix.bucket = bucket++;
    next.prefixes[0].push_back(prefix);
  }
  next.rules[0].enable = true;

  // leave little room so that the change needs several commits
  const size_t keep = size_t(kTrieRegionWords) - compiler.trie(0).words_used() - 12000;
  std::vector<CommitStep> steps = compiler.commit_steps(next, keep);
  expect(steps.size() > 1, "commit_steps splits a large change", std::to_string(steps.size()) + " steps");
  bool intact = true, matches = true;
  size_t most = 0;
  for (size_t i = 0; i < steps.size(); ++i) {
    PrefixList before = compiler.trie(0).prefixes();
    auto old_l1 = compiler.trie(0).image().l1;
    compiler.stage(steps[i]);
    TrieImage old_view = compiler.trie(0).image();
    old_view.l1 = old_l1;
    intact = intact && walk_mismatches(old_view, before, 5000, i, nullptr) == 0;
    matches = matches && walk_mismatches(compiler.trie(0).image(), compiler.trie(0).prefixes(), 5000, i, nullptr) == 0;
    most = std::max(most, compiler.trie(0).words_used());
    compiler.commit();
    compiler.complete();
  }
  expect(most <= size_t(kTrieRegionWords) - keep, "commit_steps leaves the requested words free",
         std::to_string(most) + " words in use at most");
  expect(intact, "commit_steps keeps the active tables intact at every step");
  expect(matches, "commit_steps builds every step correctly");
  PrefixList wanted = normalize(next.prefixes[0]);
  const PrefixList& got = compiler.trie(0).prefixes();
  bool same = wanted.size() == got.size();
  for (size_t i = 0; same && i < wanted.size(); ++i)
    same = wanted[i].address == got[i].address && wanted[i].length == got[i].length && wanted[i].bucket == got[i].bucket;
  expect(same && compiler.current().rules[0].enable, "commit_steps ends at the requested tables");
}

void test_allocator() {
  std::cout << "-- word allocator fence and shortest fit\n";
  for (int best_fit = 0; best_fit < 2; ++best_fit) {
    std::string mode = best_fit ? "shortest fit" : "cursor";
    WordAllocator allocator(64);
    allocator.set_fence({8, 40});
    allocator.set_best_fit(best_fit != 0);
    size_t handed = 0;
    bool outside = true;
    for (int64_t address; (address = allocator.allocate_word()) >= 0; ++handed)
      outside = outside && (address < 8 || address >= 40);
    expect(outside && handed == 32, "allocator " + mode + " keeps out of the fence",
           std::to_string(handed) + " words handed out");
  }

  // leave runs of 3, 5 and 9 words and ask for 4 on an even word
  WordAllocator allocator(32);
  for (uint32_t address = 0; address < 32; ++address) allocator.allocate_word();
  for (uint32_t address : {2u, 3u, 4u, 10u, 11u, 12u, 13u, 14u, 20u, 21u, 22u, 23u, 24u, 25u, 26u, 27u, 28u})
    allocator.release(address);
  allocator.set_best_fit(true);
  int64_t block = allocator.allocate_block(4, 0);
  expect_equal(block, int64_t(10), "allocator shortest fit takes the 5-word run");
  expect_equal(allocator.allocate_word(), int64_t(14), "allocator shortest fit puts a word in a single free word");
}

void test_fragmented_commits() {
  std::cout << "-- commits after copy-on-write fragmentation\n";
  TableSet first;
  first.prefixes[0] = capacity_list("nested24", 262000);
  first.prefixes[1] = first.prefixes[0];
  Compiler compiler;
  compiler.stage(first);
  compiler.commit();
  compiler.complete();

  // move 140 source prefixes to new /24s ten times
  Churn churn(compiler.current(), 140);
  for (int change = 1; change <= 10; ++change) {
    TableSet next = churn.change(compiler.current(), 0, 140, true);
    FreeStats before = compiler.trie(0).free_stats();
    std::string name = "fragmented change " + std::to_string(change);
    StagedChange staged;
    try {
      staged = stage_checked(compiler, next);
    } catch (const std::exception& error) {
      expect(false, name + " lands", error.what());
      return;
    }
    FreeStats after = compiler.trie(0).free_stats();
    std::ostringstream line;
    line << name << " lands in " << staged.commits << " commits (" << staged.relocations << " relocations, "
         << staged.new_words << " words written), free words " << before.free_words << " to " << after.free_words
         << ", largest free run " << before.largest_run << " to " << after.largest_run;
    expect(staged.safe, line.str());
  }
  expect(walk_mismatches(compiler.trie(0).image(), compiler.trie(0).prefixes(), 100000, 140, nullptr) == 0,
         "fragmented changes leave walks that match");

  // ask for a longer free run than there is, so that a relocation commit goes first
  TableSet next = churn.change(compiler.current(), 0, 140, true);
  StagedChange staged;
  try {
    staged = stage_checked(compiler, next, 65536);
  } catch (const std::exception& error) {
    expect(false, "relocation before a change", error.what());
    return;
  }
  FreeStats after = compiler.trie(0).free_stats();
  expect(staged.safe && staged.relocations == 1,
         "relocation before a change empties its window (" + std::to_string(staged.commits) + " commits, " +
             std::to_string(staged.relocations) + " relocations, largest free run " +
             std::to_string(after.largest_run) + ")");
  expect(walk_mismatches(compiler.trie(0).image(), compiler.trie(0).prefixes(), 100000, 141, nullptr) == 0,
         "relocated entries walk as before");
}

void test_meter() {
  std::cout << "-- meter operations\n";
  Profile packets;
  packets.burst = 100;
  packets.increment = 20;
  Profile bytes64;
  bytes64.byte_mode = true;
  bytes64.unit_shift = 6;
  bytes64.burst = 1000;
  Profile counting;
  counting.count_only = true;

  expect_equal(charge(packets, 1518), 1u, "meter charge packet mode");
  expect_equal(charge(bytes64, 64), 1u, "meter charge 64 bytes in 64-byte units");
  expect_equal(charge(bytes64, 65), broken ? 1u : 2u, "meter charge rounds up");
  expect_equal(charge(bytes64, 1518), 24u, "meter charge 1518 bytes in 64-byte units");

  // one conforming bucket
  Record a;
  a.tokens = 3;
  a.age = 7;
  Record* records[2] = {&a, nullptr};
  const Profile* profiles[2] = {&packets, nullptr};
  uint32_t buckets[2] = {5, 0};
  std::vector<uint64_t> events;
  bool forward = packet_operation(records, profiles, buckets, 1, 64, &events);
  expect(forward && a.tokens == 2 && a.hits == 1 && a.drops == 0 && a.age == 0, "meter packet conforms",
         describe(a));

  // empty bucket drops and keeps its tokens
  Record empty;
  records[0] = &empty;
  forward = packet_operation(records, profiles, buckets, 1, 64, &events);
  expect(!forward && empty.tokens == 0 && empty.hits == 1 && empty.drops == 1, "meter packet drops", describe(empty));

  // two buckets, one short of tokens
  Record rich, poor;
  rich.tokens = 50;
  poor.tokens = 23;
  records[0] = &rich;
  records[1] = &poor;
  profiles[0] = &packets;
  profiles[1] = &bytes64;
  buckets[1] = (1u << 18) | 9;
  forward = packet_operation(records, profiles, buckets, 2, 1518, &events);
  expect(!forward && rich.tokens == 50 && poor.tokens == 23 && rich.drops == 1 && poor.drops == 1 && rich.hits == 1,
         "meter two buckets, one short", describe(rich) + " / " + describe(poor));

  // a count-only bucket never blocks and is never charged
  Record counted, paying;
  paying.tokens = 30;
  records[0] = &counted;
  records[1] = &paying;
  profiles[0] = &counting;
  profiles[1] = &bytes64;
  forward = packet_operation(records, profiles, buckets, 2, 100, &events);
  expect(forward && counted.tokens == 0 && counted.hits == 1 && paying.tokens == 28, "meter count-only bucket",
         describe(counted) + " / " + describe(paying));

  // counter wrap queues an event
  Record full;
  full.hits = 32767;
  full.drops = 32767;
  records[0] = &full;
  profiles[0] = &packets;
  events.clear();
  forward = packet_operation(records, profiles, buckets, 1, 64, &events);
  expect(!forward && full.hits == 0 && full.drops == 0 && events.size() == 2 &&
             events[0] == ((uint64_t(1) << 32) | 5) && events[1] == ((uint64_t(1) << 32) | (1u << 19) | 5),
         "meter wrap events", describe(full));

  // refill caps at burst, ages and drains
  Record aging;
  aging.tokens = 90;
  aging.age = 3;
  aging.hits = 20000;
  events.clear();
  refill_operation(aging, packets, 7, true, false, &events);
  expect(aging.tokens == 100 && aging.age == 4 && aging.hits == 20000 - 16384 && events.size() == 1 &&
             events[0] == ((uint64_t(2) << 32) | 7),
         "meter refill caps, ages and drains", describe(aging));
  Record below;
  below.hits = 16383;
  events.clear();
  refill_operation(below, packets, 7, true, true, &events);
  expect(below.hits == 16383 && events.empty(), "meter refill never drains below 2^14", describe(below));
  Record old;
  old.age = 15;
  refill_operation(old, packets, 7, false, false, nullptr);
  expect(old.age == 15 && old.tokens == 20, "meter refill age saturates", describe(old));

  // record layout as in mastiff_pkg
  Record layout;
  layout.tokens = 0x12345;
  layout.peak = 0x54321;
  layout.hits = 0x1234;
  layout.drops = 0x4321;
  layout.age = 0xA;
  expect_equal(layout.word0(), (uint64_t(2) << 34) | (uint64_t(0x1234) << 19) | 0x12345, "meter record word 0");
  expect_equal(layout.word1(), (uint64_t(2) << 34) | (uint64_t(0x4321) << 19) | 0x54321, "meter record word 1");
  expect(Record::from_hex(layout.hex()) == layout && Record::from_words(layout.word0(), layout.word1()) == layout,
         "meter record round trips", layout.hex());
  expect_equal(layout.hex(), std::string("a864248d2a19092345"), "meter record packed hex");

  // refill pacing
  bool spacing = true;
  for (uint64_t k = 0; k < 600000; ++k) {
    uint64_t gap = refill_cycle(k + 1) - refill_cycle(k);
    spacing = spacing && (gap == 17 || gap == 18);
  }
  expect(spacing, "refill spacing is 17 or 18 cycles");
  expect_equal(refill_cycle(524288) - refill_cycle(0), uint64_t(9000000), "refill pass is 9,000,000 cycles");
}

void test_frames() {
  std::cout << "-- frame parsing\n";
  FrameSpec spec;
  spec.src_ip = 0x0A000001;
  spec.dst_ip = 0xC0A80001;
  spec.src_port = 1234;
  spec.dst_port = 53;
  Bytes plain = build_frame(spec);
  Descriptor d = parse_frame(plain, 7);
  expect(plain.size() == 64 && fcs_good(plain) && d.ipv4 && d.l4_valid && d.src_ip == 0x0A000001 &&
             d.dst_port == 53 && d.charge_len == 64 && d.cut_len == 64,
         "frame untagged UDP 64 bytes");

  // padded minimum frame with two tags
  spec.tags = 2;
  spec.declared_total = 28;
  Bytes padded = build_frame(spec);
  d = parse_frame(padded, 0);
  expect(padded.size() == 64 && d.ipv4 && d.l4_valid && d.charge_len == 64 && d.cut_len == 72 &&
             forwarded_frame(padded, d.cut_len, false) == padded,
         "frame double-tagged padded minimum passes unchanged");

  // frame longer than declared
  spec.tags = 1;
  spec.length = 1518;
  spec.declared_total = 46;
  Bytes longer = build_frame(spec);
  d = parse_frame(longer, 0);
  Bytes cut = forwarded_frame(longer, d.cut_len, false);
  expect(d.charge_len == 68 && d.cut_len == 68 && cut.size() == 68 && !fcs_good(cut), "frame longer than declared is cut");

  // frame shorter than declared
  spec.length = 200;
  spec.declared_total = 1400;
  Bytes shorter = build_frame(spec);
  d = parse_frame(shorter, 0);
  expect(d.charge_len == 1422 && forwarded_frame(shorter, d.cut_len, false) == shorter,
         "frame shorter than declared is charged by its header");

  // options, TCP flags and fragments
  FrameSpec tcp;
  tcp.protocol = 6;
  tcp.ihl = 15;
  tcp.tcp_flags = 0x12;
  tcp.src_port = 80;
  tcp.dst_port = 443;
  tcp.length = 128;
  d = parse_frame(build_frame(tcp), 0);
  expect(d.ipv4 && d.l4_valid && d.tcp_flags == 0x12 && d.src_port == 80 && d.dst_port == 443, "frame IPv4 options and TCP");
  tcp.fragment = 0x2000;
  expect(parse_frame(build_frame(tcp), 0).l4_valid, "frame first fragment has L4 fields");
  tcp.fragment = 0x0010;
  d = parse_frame(build_frame(tcp), 0);
  expect(d.ipv4 && !d.l4_valid && d.dst_port == 0, "frame later fragment has no L4 fields");

  FrameSpec other;
  other.ethertype = 0x86DD;
  d = parse_frame(build_frame(other), 0);
  expect(!d.ipv4 && d.charge_len == 64 && d.cut_len == 0, "frame non-IPv4");
  Bytes bad = build_frame(other);
  expect(forwarded_frame(bad, 0, true) != bad && !fcs_good(forwarded_frame(bad, 0, true)), "frame RX_ER inverts the FCS");

  // rules: lowest index wins, port rules need L4 fields
  Bank bank;
  bank.rules[3].enable = true;
  bank.rules[3].meter_src = true;
  bank.rules[3].dst_port_value = 443;
  bank.rules[3].dst_port_mask = 0xFFFF;
  bank.rules[5].enable = true;
  bank.rules[5].protocol_value = 6;
  bank.rules[5].protocol_mask = 0xFF;
  tcp.fragment = 0;
  expect_equal(classify(bank, parse_frame(build_frame(tcp), 0)), 3, "classify lowest index wins");
  tcp.fragment = 0x0010;
  expect_equal(classify(bank, parse_frame(build_frame(tcp), 0)), 5, "classify port rule needs L4 fields");
  expect_equal(classify(bank, parse_frame(build_frame(other), 0)), -1, "classify non-IPv4 passes");
}

void test_tables_text() {
  std::cout << "-- table text\n";
  std::istringstream in(
      "profile 2 burst=500 increment=50 bytes shift=6\nrange src 1 2\nrule 0 meter=both proto=17/0xff\n"
      "prefix src 10.0.0.0/8 auto profile=2\nprefix dst 192.0.2.0/24 7\n");
  TableSet tables = read_tables(in);
  expect(tables.prefixes[0].size() == 1 && tables.prefixes[0][0].bucket == 4096 && tables.prefixes[1][0].bucket == 7,
         "tables auto bucket lands in the profile's range");
  std::ostringstream out;
  write_tables(out, tables);
  std::istringstream again(out.str());
  TableSet copy = read_tables(again);
  std::ostringstream out_again;
  write_tables(out_again, copy);
  expect(out.str() == out_again.str(), "tables text round trips");
  bool rejected = false;
  try {
    std::istringstream wrong("prefix src 10.0.0.0/33 1\n");
    read_tables(wrong);
  } catch (const std::exception&) {
    rejected = true;
  }
  expect(rejected, "tables reject a bad prefix");
}

// Corrupts one result file and expects the checker to fail.
void corrupted(const std::string& stimulus, const std::string& results, const std::string& file,
               const std::function<std::string(const std::string&)>& change, const std::string& name) {
  std::string path = results + "/" + file;
  std::ifstream in(path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  std::string original = buffer.str();
  in.close();
  std::ofstream(path) << change(original);
  std::ostringstream log;
  int failures = run_check(stimulus, results, log);
  std::ofstream(path) << original;
  expect(failures > 0, "check catches " + name);
}

void test_end_to_end(const std::string& cases_dir, const std::string& work) {
  std::cout << "-- generated cases through an ideal device and the checker\n";
  DIR* dir = opendir(cases_dir.c_str());
  if (!dir) {
    expect(false, "cases folder " + cases_dir);
    return;
  }
  std::vector<std::string> names;
  while (dirent* entry = readdir(dir)) {
    std::string name = entry->d_name;
    if (name.size() > 5 && name.substr(name.size() - 5) == ".case") names.push_back(name.substr(0, name.size() - 5));
  }
  closedir(dir);
  std::sort(names.begin(), names.end());
  ::mkdir(work.c_str(), 0755);

  for (const auto& name : names) {
    if (name == "full") continue;
    CaseFile file = CaseFile::read(cases_dir + "/" + name + ".case");
    std::string stimulus = work + "/" + name + "_stim", results = work + "/" + name + "_out";
    std::ostringstream log;
    try {
      generate(file, stimulus, log);
    } catch (const std::exception& error) {
      expect(false, "gen " + name, error.what());
      continue;
    }
    expect(true, "gen " + name);

    // clock stops and PLL failures have no model in the ideal device
    std::ifstream host(stimulus + "/host.txt");
    std::string text((std::istreambuf_iterator<char>(host)), std::istreambuf_iterator<char>());
    if (text.find("RXSTOP") != std::string::npos || text.find("PLLFAIL") != std::string::npos) continue;
    // The ideal device has no pipeline, so it never reads a stale record. Drop the case's demand for
    // refills that meet packet operations in flight.
    {
      std::ifstream in(stimulus + "/case.txt");
      std::string line, kept;
      while (std::getline(in, line))
        if (line.rfind("min_refill_meets", 0) != 0) kept += line + "\n";
      in.close();
      std::ofstream(stimulus + "/case.txt") << kept;
    }
    ::mkdir(results.c_str(), 0755);
    Emulator(stimulus, results).run();
    std::ostringstream check_log;
    int failures = run_check(stimulus, results, check_log);
    expect(failures == 0, "check " + name + " on the ideal device", check_log.str());

    if (name == "reset_rx") {
      // the relaxed rules of a case with resets must still reject a good-looking wrong frame
      corrupted(stimulus, results, "tx1.log",
                [](const std::string& text) {
                  size_t end = text.find('\n');
                  size_t space = text.find(' ');
                  Bytes frame = from_hex(text.substr(space + 1, end - space - 1));
                  frame[40] ^= 0xFF;
                  frame.resize(frame.size() - 4);
                  uint32_t fcs = crc32(frame.data(), frame.size());
                  for (int i = 0; i < 4; ++i) frame.push_back(uint8_t(fcs >> (8 * i)));
                  return text.substr(0, space + 1) + to_hex(frame) + text.substr(end);
                },
                "a changed frame with a good FCS in a case with resets");
      corrupted(stimulus, results, "meter.log",
                [](const std::string& text) {
                  std::istringstream in(text);
                  std::ostringstream out;
                  bool done = false;
                  for (std::string line; std::getline(in, line);) {
                    std::istringstream words(line);
                    std::vector<std::string> field;
                    for (std::string word; words >> word;) field.push_back(word);
                    if (!done && field.size() == 13 && field[1] == "0" && field[5] == "1") {
                      field[6] = std::to_string(std::stoul(field[6]) ^ 1);
                      done = true;
                    }
                    for (size_t i = 0; i < field.size(); ++i) out << (i ? " " : "") << field[i];
                    out << "\n";
                  }
                  return out.str();
                },
                "a wrong bucket in a case with resets");
    }
    if (name != "line_rate") continue;
    corrupted(stimulus, results, "meter.log",
              [](const std::string& text) {
                std::istringstream in(text);
                std::ostringstream out;
                std::string line;
                bool done = false;
                while (std::getline(in, line)) {
                  std::istringstream words(line);
                  std::vector<std::string> field;
                  for (std::string word; words >> word;) field.push_back(word);
                  if (!done && field.size() == 13 && field[1] == "0") {
                    field[10] = field[10] == "1" ? "0" : "1";
                    done = true;
                  }
                  for (size_t i = 0; i < field.size(); ++i) out << (i ? " " : "") << field[i];
                  out << "\n";
                }
                return out.str();
              },
              "a flipped decision");
    corrupted(stimulus, results, "tx1.log",
              [](const std::string& text) {
                std::string changed = text;
                size_t at = changed.find(' ');
                changed[at + 60] = changed[at + 60] == '0' ? '1' : '0';
                return changed;
              },
              "a changed byte in a forwarded frame");
    corrupted(stimulus, results, "tx3.log",
              [](const std::string& text) {
                size_t end = text.find('\n');
                std::string rest = text.substr(end + 1);
                size_t last = rest.rfind("END ");
                long count = std::stol(rest.substr(last + 4));
                return rest.substr(0, last) + "END " + std::to_string(count - 1) + "\n";
              },
              "a missing forwarded frame");
    corrupted(stimulus, results, "meter_final.hex",
              [](const std::string& text) {
                std::string changed = text;
                changed[changed.find('\n') - 1] ^= 1;
                return changed;
              },
              "a wrong final record");
    corrupted(stimulus, results, "meter.log", [](const std::string& text) { return text + "12 0 0 zz\n"; },
              "an unparsable log line");
    corrupted(stimulus, results, "meter.log",
              [](const std::string& text) {
                std::istringstream in(text);
                std::ostringstream out;
                bool removed = false;
                for (std::string line; std::getline(in, line);) {
                  std::istringstream words(line);
                  std::string cycle, kind;
                  words >> cycle >> kind;
                  if (!removed && kind == "0") {
                    removed = true;
                    continue;
                  }
                  out << line << "\n";
                }
                return out.str();
              },
              "a missing packet operation");
    corrupted(stimulus, results, "tx0.log",
              [](const std::string& text) {
                size_t first = text.find('\n');
                size_t second = text.find('\n', first + 1);
                return text.substr(first + 1, second - first) + text.substr(0, first + 1) + text.substr(second + 1);
              },
              "a return frame sent out of order");
    corrupted(stimulus, results, "tx1.log",
              [](const std::string& text) {
                size_t space = text.find(' ');
                long time = std::stol(text.substr(0, space));
                return std::to_string(time + 4000000) + text.substr(space);
              },
              "a latency above 4 us");
    std::string events = results + "/events.log";
    std::rename(events.c_str(), (events + ".away").c_str());
    std::ostringstream missing_log;
    expect(run_check(stimulus, results, missing_log) > 0, "check fails on a missing events.log");
    std::rename((events + ".away").c_str(), events.c_str());
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string cases_dir, work;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--break")
      broken = true;
    else if (arg == "--cases" && i + 1 < argc)
      cases_dir = argv[++i];
    else if (arg == "--work" && i + 1 < argc)
      work = argv[++i];
    else if (arg == "--emulate" && i + 2 < argc) {
      // run one stimulus folder through the ideal device only
      std::string stimulus = argv[i + 1], results = argv[i + 2];
      ::mkdir(results.c_str(), 0755);
      std::cout << "emulating " << stimulus << " into " << results << "\n";
      Emulator(stimulus, results).run();
      return 0;
    }
    else {
      std::cerr << "usage: model-test [--break] [--cases <dir> --work <dir>] | --emulate <stimulus> <results>\n";
      return 2;
    }
  }
  if (!cases_dir.empty() && work.empty()) {
    std::cerr << "model-test: --cases needs --work\n";
    return 2;
  }
  test_meter();
  test_frames();
  test_tables_text();
  test_trie_corners();
  test_trie_random();
  test_trie_format();
  test_copy_on_write();
  test_commit_steps();
  test_allocator();
  test_fragmented_commits();
  test_capacity();
  if (!cases_dir.empty()) test_end_to_end(cases_dir, work);
  std::cout << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}
