// Table compiler with copy-on-write commits

#include "compiler.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <tuple>

namespace mastiff {

const Profile& TableSet::profile_of(uint32_t bucket) const {
  uint32_t trie = (bucket >> 18) & 1;
  return profiles[ranges[trie][(bucket >> 12) & 63] & 63];
}

namespace {

int trie_index(const std::string& word, int line) {
  if (word == "src") return 0;
  if (word == "dst") return 1;
  throw std::runtime_error("line " + std::to_string(line) + ": expected src or dst, got '" + word + "'");
}

uint32_t number(const std::string& text, int line) {
  try {
    size_t used = 0;
    unsigned long value = std::stoul(text, &used, 0);
    if (used != text.size()) throw std::invalid_argument(text);
    return uint32_t(value);
  } catch (const std::exception&) {
    throw std::runtime_error("line " + std::to_string(line) + ": bad number '" + text + "'");
  }
}

void value_mask(const std::string& text, int line, uint32_t& value, uint32_t& mask) {
  size_t slash = text.find('/');
  if (slash == std::string::npos) throw std::runtime_error("line " + std::to_string(line) + ": expected V/M");
  value = number(text.substr(0, slash), line);
  mask = number(text.substr(slash + 1), line);
}

struct AutoPrefix {
  int trie;
  Prefix prefix;
  int profile;
};

}  // namespace

TableSet read_tables(std::istream& in, uint32_t first_auto) {
  TableSet tables;
  std::vector<AutoPrefix> automatic;
  std::string text;
  int line = 0;
  while (std::getline(in, text)) {
    ++line;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream words(text);
    std::string kind;
    if (!(words >> kind)) continue;
    std::vector<std::string> args;
    for (std::string word; words >> word;) args.push_back(word);
    auto need = [&](size_t count) {
      if (args.size() < count) throw std::runtime_error("line " + std::to_string(line) + ": too few fields");
    };

    if (kind == "prefix") {
      need(2);
      int trie = trie_index(args[0], line);
      Prefix prefix;
      try {
        prefix = parse_prefix(args[1]);
      } catch (const std::exception& error) {
        throw std::runtime_error("line " + std::to_string(line) + ": " + error.what());
      }
      int profile = -1;
      bool is_auto = true;
      for (size_t i = 2; i < args.size(); ++i) {
        if (args[i].rfind("profile=", 0) == 0)
          profile = int(number(args[i].substr(8), line));
        else if (args[i] != "auto") {
          prefix.bucket = number(args[i], line);
          is_auto = false;
        }
      }
      if (is_auto)
        automatic.push_back({trie, prefix, profile});
      else
        tables.prefixes[size_t(trie)].push_back(prefix);
    } else if (kind == "rule") {
      need(1);
      uint32_t index = number(args[0], line);
      if (index >= uint32_t(kRules)) throw std::runtime_error("line " + std::to_string(line) + ": rule index");
      Rule& rule = tables.rules[index];
      rule.enable = true;
      for (size_t i = 1; i < args.size(); ++i) {
        const std::string& arg = args[i];
        uint32_t value = 0, mask = 0;
        if (arg == "meter=src") {
          rule.meter_src = true;
        } else if (arg == "meter=dst") {
          rule.meter_dst = true;
        } else if (arg == "meter=both") {
          rule.meter_src = rule.meter_dst = true;
        } else if (arg == "meter=none") {
        } else if (arg == "disabled") {
          rule.enable = false;
        } else if (arg.rfind("proto=", 0) == 0) {
          value_mask(arg.substr(6), line, value, mask);
          rule.protocol_value = uint8_t(value);
          rule.protocol_mask = uint8_t(mask);
        } else if (arg.rfind("flags=", 0) == 0) {
          value_mask(arg.substr(6), line, value, mask);
          rule.flags_value = uint8_t(value);
          rule.flags_mask = uint8_t(mask);
        } else if (arg.rfind("sport=", 0) == 0) {
          value_mask(arg.substr(6), line, value, mask);
          rule.src_port_value = uint16_t(value);
          rule.src_port_mask = uint16_t(mask);
        } else if (arg.rfind("dport=", 0) == 0) {
          value_mask(arg.substr(6), line, value, mask);
          rule.dst_port_value = uint16_t(value);
          rule.dst_port_mask = uint16_t(mask);
        } else {
          throw std::runtime_error("line " + std::to_string(line) + ": unknown rule field '" + arg + "'");
        }
      }
    } else if (kind == "profile") {
      need(1);
      uint32_t index = number(args[0], line);
      if (index >= uint32_t(kProfiles)) throw std::runtime_error("line " + std::to_string(line) + ": profile");
      Profile& profile = tables.profiles[index];
      for (size_t i = 1; i < args.size(); ++i) {
        const std::string& arg = args[i];
        if (arg.rfind("burst=", 0) == 0)
          profile.burst = number(arg.substr(6), line);
        else if (arg.rfind("increment=", 0) == 0)
          profile.increment = number(arg.substr(10), line);
        else if (arg == "bytes")
          profile.byte_mode = true;
        else if (arg == "packets")
          profile.byte_mode = false;
        else if (arg.rfind("shift=", 0) == 0)
          profile.unit_shift = number(arg.substr(6), line);
        else if (arg == "count_only")
          profile.count_only = true;
        else
          throw std::runtime_error("line " + std::to_string(line) + ": unknown profile field '" + arg + "'");
      }
      if (profile.burst > kTokenMask || profile.increment > kTokenMask || profile.unit_shift > 10)
        throw std::runtime_error("line " + std::to_string(line) + ": profile value out of range");
    } else if (kind == "range") {
      need(3);
      int trie = trie_index(args[0], line);
      bool every = args[1] == "*";
      uint32_t range = every ? 0 : number(args[1], line);
      uint32_t profile = number(args[2], line);
      if (range >= uint32_t(kRanges) || profile >= uint32_t(kProfiles))
        throw std::runtime_error("line " + std::to_string(line) + ": range or profile index");
      for (uint32_t r = range; r < (every ? uint32_t(kRanges) : range + 1); ++r) tables.ranges[size_t(trie)][r] = uint8_t(profile);
    } else {
      throw std::runtime_error("line " + std::to_string(line) + ": unknown line kind '" + kind + "'");
    }
  }

  // allocate the automatic buckets
  for (int trie = 0; trie < 2; ++trie) {
    std::vector<uint8_t> used(kBucketsPerTrie, 0);
    for (const auto& prefix : tables.prefixes[size_t(trie)]) {
      if (prefix.bucket >= uint32_t(kBucketsPerTrie)) throw std::runtime_error("bucket above 18 bits");
      used[prefix.bucket] = 1;
    }
    uint32_t cursor = first_auto;
    for (auto& entry : automatic) {
      if (entry.trie != trie) continue;
      uint32_t bucket = entry.profile < 0 ? cursor : first_auto;
      for (; bucket < uint32_t(kBucketsPerTrie); ++bucket) {
        if (used[bucket]) continue;
        if (entry.profile >= 0 && tables.ranges[size_t(trie)][bucket >> 12] != entry.profile) continue;
        break;
      }
      if (bucket >= uint32_t(kBucketsPerTrie))
        throw std::runtime_error("no free bucket for " + format_prefix(entry.prefix));
      used[bucket] = 1;
      if (entry.profile < 0) cursor = bucket + 1;
      entry.prefix.bucket = bucket;
      tables.prefixes[size_t(trie)].push_back(entry.prefix);
    }
    tables.prefixes[size_t(trie)] = normalize(tables.prefixes[size_t(trie)]);
  }
  return tables;
}

void write_tables(std::ostream& out, const TableSet& tables) {
  const char* names[2] = {"src", "dst"};
  for (int i = 0; i < kProfiles; ++i) {
    const Profile& profile = tables.profiles[size_t(i)];
    if (profile.word(0) == 0 && profile.word(1) == 0) continue;
    out << "profile " << i << " burst=" << profile.burst << " increment=" << profile.increment;
    if (profile.byte_mode) out << " bytes shift=" << profile.unit_shift;
    if (profile.count_only) out << " count_only";
    out << "\n";
  }
  for (int trie = 0; trie < 2; ++trie)
    for (int range = 0; range < kRanges; ++range)
      if (tables.ranges[size_t(trie)][size_t(range)])
        out << "range " << names[trie] << " " << range << " " << int(tables.ranges[size_t(trie)][size_t(range)])
            << "\n";
  for (int i = 0; i < kRules; ++i) {
    const Rule& rule = tables.rules[size_t(i)];
    if (!rule.enable && rule.word(0) == 0 && rule.word(1) == 0 && rule.word(2) == 0 && rule.word(3) == 0) continue;
    out << "rule " << i << " meter="
        << (rule.meter_src && rule.meter_dst ? "both" : rule.meter_src ? "src" : rule.meter_dst ? "dst" : "none");
    if (!rule.enable) out << " disabled";
    char text[96];
    std::snprintf(text, sizeof text, " proto=0x%02x/0x%02x flags=0x%02x/0x%02x sport=0x%04x/0x%04x dport=0x%04x/0x%04x",
                  rule.protocol_value, rule.protocol_mask, rule.flags_value, rule.flags_mask, rule.src_port_value,
                  rule.src_port_mask, rule.dst_port_value, rule.dst_port_mask);
    out << text << "\n";
  }
  for (int trie = 0; trie < 2; ++trie)
    for (const auto& prefix : tables.prefixes[size_t(trie)])
      out << "prefix " << names[trie] << " " << format_prefix(prefix) << " " << prefix.bucket << "\n";
}

Compiler::Compiler() = default;

CommitPlan Compiler::stage(const TableSet& next) {
  CommitStep step;
  step.tables = next;
  return stage(step);
}

CommitPlan Compiler::stage(const CommitStep& step) {
  TableSet next = step.tables;
  for (auto& list : next.prefixes) list = normalize(list);
  CommitPlan plan;

  // bucket owners before and after, length -1 for none
  std::vector<std::pair<uint32_t, int>> before(kBuckets, {0, -1}), after(kBuckets, {0, -1});
  for (uint32_t trie = 0; trie < 2; ++trie) {
    for (const auto& prefix : current_.prefixes[trie])
      before[(trie << 18) | prefix.bucket] = {prefix.address, prefix.length};
    for (const auto& prefix : next.prefixes[trie]) {
      uint32_t bucket = (trie << 18) | prefix.bucket;
      if (after[bucket].second >= 0) throw std::runtime_error("bucket used twice: " + format_prefix(prefix));
      after[bucket] = {prefix.address, prefix.length};
    }
  }
  for (uint32_t bucket = 0; bucket < uint32_t(kBuckets); ++bucket) {
    if (after[bucket].second < 0) continue;
    Record record = initial_record(next.profile_of(bucket));
    if (before[bucket].second < 0)
      plan.meter_writes.push_back({bucket, record});
    else if (before[bucket] != after[bucket] ||
             current_.profile_of(bucket).word(0) != next.profile_of(bucket).word(0) ||
             current_.profile_of(bucket).word(1) != next.profile_of(bucket).word(1))
      plan.reuse.push_back(bucket);
  }
  if (plan.reuse.size() > kReuseLimit)
    throw std::runtime_error("more than 16 buckets change owner in one commit");

  // trie words into free space
  Bank target;
  for (uint32_t trie = 0; trie < 2; ++trie) {
    if (!loaded_[trie]) {
      tries_[trie].load(next.prefixes[trie]);
      loaded_[trie] = true;
      pending_[trie] = TrieUpdate();
      const TrieImage& image = tries_[trie].image();
      for (uint32_t address = 0; address < uint32_t(kTrieRegionWords); ++address)
        if (image.words[address] != 0) plan.trie_writes.push_back({(trie << 19) | address, image.words[address]});
    } else {
      pending_[trie] = tries_[trie].update(next.prefixes[trie], step.relocate[trie], step.window[trie]);
      for (const auto& write : pending_[trie].word_writes)
        plan.trie_writes.push_back({(trie << 19) | write.first, write.second});
      for (uint32_t address : pending_[trie].freed_words) plan.freed_words.push_back((trie << 19) | address);
    }
    target.l1[trie] = tries_[trie].image().l1;
    plan.trie_words_used[trie] = tries_[trie].words_used();
  }
  target.rules = next.rules;
  target.profiles = next.profiles;
  target.ranges = next.ranges;

  Bank& shadow = banks_[size_t(1 - active_)];
  if (unknown_stages_ > 0) {
    std::map<uint32_t, uint32_t> writes;
    for (const Bank* known : {&banks_[0], &banks_[1]})
      for (const auto& write : table_writes(*known, target)) writes[write.address] = write.data;
    for (const auto& write : table_writes(Bank(), target)) writes[write.address] = write.data;
    for (const auto& write : writes) plan.table_writes.push_back({write.first, write.second});
    --unknown_stages_;
  } else {
    plan.table_writes = table_writes(shadow, target);
  }
  shadow = target;
  staged_ = next;
  return plan;
}

void Compiler::commit() {
  active_ = 1 - active_;
  current_ = staged_;
}

void Compiler::complete() {
  for (int trie = 0; trie < 2; ++trie) {
    tries_[size_t(trie)].complete(pending_[size_t(trie)]);
    pending_[size_t(trie)] = TrieUpdate();
  }
}

std::vector<CommitStep> Compiler::commit_steps(const TableSet& next_in, size_t keep, size_t compact_run) const {
  TableSet next = next_in;
  for (auto& list : next.prefixes) list = normalize(list);
  if (!loaded_[0] || !loaded_[1]) {
    CommitStep only;
    only.tables = next;
    return {only};
  }

  // group the changed entries that a short prefix ties together
  std::array<std::vector<std::vector<uint32_t>>, 2> groups;
  std::array<std::map<uint32_t, Trie::EntryChange>, 2> costs;
  for (int trie = 0; trie < 2; ++trie) {
    for (const auto& change : tries_[size_t(trie)].changes(next.prefixes[size_t(trie)]))
      costs[size_t(trie)][change.index] = change;
    std::vector<uint32_t> leader(kL1Entries);
    for (uint32_t i = 0; i < uint32_t(kL1Entries); ++i) leader[i] = i;
    auto find = [&](uint32_t i) {
      while (leader[i] != i) i = leader[i] = leader[leader[i]];
      return i;
    };
    std::set<std::pair<uint32_t, int>> old_short, new_short;
    for (const auto& prefix : current_.prefixes[size_t(trie)])
      if (prefix.length < 12) old_short.insert({prefix.address, prefix.length});
    for (const auto& prefix : next.prefixes[size_t(trie)])
      if (prefix.length < 12) new_short.insert({prefix.address, prefix.length});
    std::vector<std::pair<uint32_t, int>> moved;
    for (const auto& entry : old_short)
      if (!new_short.count(entry)) moved.push_back(entry);
    for (const auto& entry : new_short)
      if (!old_short.count(entry)) moved.push_back(entry);
    for (const auto& entry : moved) {
      uint32_t first = entry.first >> 20, span = 1u << (12 - entry.second);
      for (uint32_t index = first + 1; index < first + span; ++index) leader[find(index)] = find(first);
    }
    std::map<uint32_t, std::vector<uint32_t>> members;
    for (const auto& cost : costs[size_t(trie)]) members[find(cost.first)].push_back(cost.first);
    for (auto& member : members) groups[size_t(trie)].push_back(member.second);
  }

  // plan on copies of the tries, each step staged and completed before the next
  std::array<Trie, 2> planned = tries_;
  TableSet state = current_;
  std::vector<CommitStep> steps;
  std::array<std::set<uint32_t>, 2> chosen;
  std::array<size_t, 2> next_group = {0, 0};

  auto place = [&](int trie, const PrefixList& list, const std::vector<uint32_t>& relocate, Window window) {
    Trie trial = planned[size_t(trie)];
    try {
      trial.complete(trial.update(list, relocate, window));
    } catch (const std::runtime_error&) {
      return false;
    }
    planned[size_t(trie)] = std::move(trial);
    return true;
  };

  // empty the window whose entries take the fewest words to rebuild elsewhere
  auto relocate = [&](int trie) {
    const Trie& current = planned[size_t(trie)];
    const WordAllocator& allocator = current.allocator();
    FreeStats stats = current.free_stats();
    std::vector<size_t> free_before(allocator.limit() + 1, 0);
    for (size_t address = 0; address < allocator.limit(); ++address)
      free_before[address + 1] = free_before[address] + (allocator.used(uint32_t(address)) ? 0 : 1);
    std::vector<std::pair<size_t, Window>> candidates;
    for (size_t begin = 0; begin + kCompactWindow <= allocator.limit(); begin += kCompactWindow / 4)
      candidates.push_back({free_before[begin + kCompactWindow] - free_before[begin],
                            {uint32_t(begin), uint32_t(begin + kCompactWindow)}});
    std::sort(candidates.begin(), candidates.end(),
              [](const auto& a, const auto& b) { return a.first > b.first; });
    if (candidates.size() > 12) candidates.resize(12);
    std::vector<std::tuple<size_t, Window, std::vector<uint32_t>>> moves;
    for (const auto& candidate : candidates) {
      std::vector<uint32_t> entries = current.entries_in(candidate.second);
      size_t words = 0;
      for (uint32_t index : entries) words += current.entry_words(index);
      if (words + candidate.first < stats.free_words) moves.emplace_back(words, candidate.second, entries);
    }
    std::sort(moves.begin(), moves.end(),
              [](const auto& a, const auto& b) { return std::get<0>(a) < std::get<0>(b); });
    for (const auto& move : moves) {
      if (!place(trie, state.prefixes[size_t(trie)], std::get<2>(move), std::get<1>(move))) continue;
      CommitStep step;
      step.tables = state;
      step.relocation = true;
      step.relocate[size_t(trie)] = std::get<2>(move);
      step.window[size_t(trie)] = std::get<1>(move);
      steps.push_back(step);
      return true;
    }
    return false;
  };

  // build a step's list from the new prefixes of the chosen entries and the old ones elsewhere
  auto step_list = [&](int trie, const std::set<uint32_t>& entries) {
    auto belongs = [&](const Prefix& prefix) {
      uint32_t first = prefix.address >> 20;
      uint32_t span = prefix.length >= 12 ? 1 : 1u << (12 - prefix.length);
      for (uint32_t index = first; index < first + span; ++index)
        if (entries.count(index)) return true;
      return false;
    };
    PrefixList list;
    for (const auto& prefix : current_.prefixes[size_t(trie)])
      if (!belongs(prefix)) list.push_back(prefix);
    for (const auto& prefix : next.prefixes[size_t(trie)])
      if (belongs(prefix)) list.push_back(prefix);
    list = normalize(list);
    std::vector<uint8_t> buckets(kBucketsPerTrie, 0);
    for (const auto& prefix : list)
      if (buckets[prefix.bucket]++)
        throw std::runtime_error("a step would give bucket " + std::to_string(prefix.bucket) +
                                 " to two prefixes, so split this change by hand");
    return list;
  };

  while (next_group[0] < groups[0].size() || next_group[1] < groups[1].size()) {
    // Empty a window when the largest free run has become short, because once the free
    // words are all in short runs there is no room left to relocate into.
    for (int trie = 0; trie < 2; ++trie) {
      FreeStats stats = planned[size_t(trie)].free_stats();
      if (next_group[size_t(trie)] < groups[size_t(trie)].size() && stats.largest_run < compact_run &&
          stats.free_words >= 2 * kCompactWindow)
        relocate(trie);
    }

    // take groups while their new words fit the budget, then halve until they place
    TableSet step = state;
    for (int trie = 0; trie < 2; ++trie) {
      auto& group_list = groups[size_t(trie)];
      size_t first = next_group[size_t(trie)];
      if (first == group_list.size()) continue;
      int64_t budget = int64_t(kTrieRegionWords) - int64_t(keep) - int64_t(planned[size_t(trie)].words_used());
      int64_t added = 0;
      size_t count = 0;
      while (first + count < group_list.size()) {
        int64_t words = 0;
        for (uint32_t index : group_list[first + count]) words += int64_t(costs[size_t(trie)][index].new_words);
        if (added + words > budget) break;
        added += words;
        ++count;
      }
      count = std::max<size_t>(count, 1);
      int relocations = 0;
      for (;;) {
        std::set<uint32_t> entries = chosen[size_t(trie)];
        for (size_t k = first; k < first + count; ++k)
          for (uint32_t index : group_list[k]) entries.insert(index);
        PrefixList list = step_list(trie, entries);
        if (place(trie, list, {}, {})) {
          chosen[size_t(trie)] = entries;
          next_group[size_t(trie)] += count;
          step.prefixes[size_t(trie)] = list;
          break;
        }
        if (count > 1) {
          count /= 2;
          continue;
        }
        if (++relocations > 8 || !relocate(trie))
          throw std::runtime_error("a first-level entry does not place in the free trie words");
      }
    }
    CommitStep planned_step;
    planned_step.tables = step;
    steps.push_back(planned_step);
    state = step;
  }
  if (steps.empty() || steps.back().relocation) {
    CommitStep last;
    last.tables = state;
    steps.push_back(last);
  }
  steps.back().tables.rules = next.rules;
  steps.back().tables.profiles = next.profiles;
  steps.back().tables.ranges = next.ranges;
  return steps;
}

void write_trie_image(std::ostream& out, const Compiler& compiler) {
  char text[32];
  for (uint32_t trie = 0; trie < 2; ++trie) {
    const TrieImage& image = compiler.trie(int(trie)).image();
    bool gap = true;
    for (uint32_t address = 0; address < uint32_t(kTrieRegionWords); ++address) {
      if (image.words[address] == 0) {
        gap = true;
        continue;
      }
      if (gap) {
        std::snprintf(text, sizeof text, "@%05x\n", (trie << 19) | address);
        out << text;
        gap = false;
      }
      std::snprintf(text, sizeof text, "%09llx\n", (unsigned long long)image.words[address]);
      out << text;
    }
  }
}

}  // namespace mastiff
