// Test case stimulus

#include "stimulus.h"

#include <sys/stat.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <stdexcept>

#include "compiler.h"
#include "frame.h"
#include "lists.h"
#include "readback.h"
#include "sampler.h"

namespace mastiff {

namespace {

std::string trim(const std::string& text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

std::vector<std::string> split(const std::string& text, char separator = ' ') {
  std::vector<std::string> parts;
  std::string part;
  std::istringstream in(text);
  if (separator == ' ') {
    while (in >> part) parts.push_back(part);
  } else {
    while (std::getline(in, part, separator)) parts.push_back(trim(part));
  }
  return parts;
}

std::string hex32(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

std::string hex16(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%04x", value & 0xFFFF);
  return text;
}

// Core clock cycles per microsecond and refill operations per microsecond
constexpr double kCoreMhz = 90.0;
constexpr double kRefillPerUs = kCoreMhz * double(kRefillStep) / double(kRefillModulo);

}  // namespace

CaseFile CaseFile::read(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read case file " + path);
  CaseFile file;
  size_t slash = path.find_last_of('/');
  std::string base = slash == std::string::npos ? path : path.substr(slash + 1);
  file.name = base.substr(0, base.find('.'));
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    std::string text = trim(line);
    if (text.empty() || text[0] == '#') continue;
    size_t equals = text.find('=');
    if (equals == std::string::npos)
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected key = value");
    std::string key = trim(text.substr(0, equals));
    file.values[key].push_back(trim(text.substr(equals + 1)));
  }
  return file;
}

std::string CaseFile::get(const std::string& key, const std::string& fallback) const {
  auto it = values.find(key);
  return it == values.end() ? fallback : it->second.back();
}

long CaseFile::number(const std::string& key, long fallback) const {
  auto it = values.find(key);
  if (it == values.end()) return fallback;
  try {
    return std::stol(it->second.back(), nullptr, 0);
  } catch (const std::exception&) {
    throw std::runtime_error("key " + key + ": bad number '" + it->second.back() + "'");
  }
}

const std::vector<std::string>& CaseFile::all(const std::string& key) const {
  static const std::vector<std::string> none;
  auto it = values.find(key);
  return it == values.end() ? none : it->second;
}

void HostScript::writes(const std::vector<RegisterWrite>& writes) {
  size_t i = 0;
  while (i < writes.size()) {
    size_t run = 1;
    while (i + run < writes.size() && run < 1024 && writes[i + run].address == writes[i].address + run) ++run;
    if (run == 1) {
      lines.push_back("W " + hex16(writes[i].address) + " " + hex32(writes[i].data));
    } else {
      std::string line = "WB " + hex16(writes[i].address) + " " + std::to_string(run);
      for (size_t k = 0; k < run; ++k) line += " " + hex32(writes[i + k].data);
      lines.push_back(line);
    }
    i += run;
  }
}

void HostScript::operation(uint32_t address, uint32_t data, uint32_t busy_bit) {
  lines.push_back("POLL " + hex16(kRegStatus) + " " + hex32(busy_bit) + " 00000000 200");
  write(address, data);
}

void HostScript::meter_command(uint32_t command) { operation(kRegMeterCmd, command, kStatusMeterBusy); }

void HostScript::reuse(uint32_t bucket) { operation(kRegReuse, bucket, kStatusReuseBusy); }

void HostScript::nothing_refused() {
  lines.push_back("R " + hex16(kRegStatus) + " 00000000 " + hex32(kStatusRefused));
}

void HostScript::trie_words(const std::vector<std::pair<uint32_t, uint64_t>>& words) {
  std::vector<std::pair<uint32_t, uint64_t>> sorted = words;
  std::sort(sorted.begin(), sorted.end());
  int64_t next = -1;
  for (const auto& word : sorted) {
    if (int64_t(word.first) != next) write(kRegTrieAddr, word.first);
    lines.push_back("WB " + hex16(kRegTrieDataLo) + " 2 " + hex32(uint32_t(word.second)) + " " +
                    hex32(uint32_t(word.second >> 32)));
    next = int64_t(word.first) + 1;
  }
}

void HostScript::meter_write(uint32_t bucket, const Record& record) {
  uint64_t word0 = record.word0(), word1 = record.word1();
  writes({{kRegMeterBucket, bucket},
          {kRegMeterW0Lo, uint32_t(word0)},
          {kRegMeterW0Hi, uint32_t(word0 >> 32)},
          {kRegMeterW1Lo, uint32_t(word1)},
          {kRegMeterW1Hi, uint32_t(word1 >> 32)}});
  meter_command(1);
}

double host_script_us(const std::vector<std::string>& lines) {
  // chip select high, command and address, words of eight cycles, core handshake
  const double cycle = 0.02;
  double total = 0;
  for (const auto& line : lines) {
    auto words = split(line);
    if (words.empty() || words[0][0] == '#') continue;
    if (words[0] == "W") total += cycle * (1 + 6 + 8) + 0.3;
    if (words[0] == "WB") total += cycle * (1 + 6 + 8 * std::stod(words[2])) + 0.3;
    if (words[0] == "R") total += cycle * (1 + 6 + 8 + 8) + 0.3;
    // A busy-bit poll normally ends with its first read.
    bool busy_poll = words[0] == "POLL" && words.size() > 2 && words[1] == hex16(kRegStatus) &&
                     (std::stoul(words[2], nullptr, 16) & (kStatusTrieBusy | kStatusMeterBusy | kStatusReuseBusy));
    if (busy_poll) total += cycle * (1 + 6 + 8 + 8) + 0.3;
    else if (words[0] == "POLL") total += 20;
    if (words[0] == "WAIT_US") total += std::stod(words[1]);
  }
  return total;
}

namespace {

struct StreamFrame {
  int ipg = 12;
  int err_index = -1;
  Bytes bytes;
};

struct HostAction {
  int port;
  long frame;
  std::string command;
};

struct Generator {
  const CaseFile& file;
  std::ostream& log;
  std::mt19937_64 random;
  Compiler compiler;
  std::vector<TableSet> versions;        // version 0 is empty
  std::vector<int> version_banks;
  HostScript host;
  bool preload = false;
  std::array<std::vector<StreamFrame>, 4> streams;
  std::array<std::map<std::string, int>, 4> counts;
  std::vector<HostAction> actions;
  std::map<uint32_t, Record> initial_records;
  double traffic_start_us = 0;
  std::vector<std::pair<double, int>> switches = {{0.0, 1}};   // time and the version hit frames aim at
  std::array<double, 4> port_bytes{};
  CommitPlan last_plan;

  int version_at(double time_us) const {
    int version = 1;
    for (const auto& entry : switches)
      if (entry.first <= time_us) version = entry.second;
    return version;
  }

  void clear_traffic() {
    lpm_cache.clear();
    walker_addresses.clear();
    for (auto& stream : streams) stream.clear();
    for (auto& count : counts) count.clear();
    port_bytes = {};
  }

  Generator(const CaseFile& case_file, std::ostream& out)
      : file(case_file), log(out), random(uint64_t(case_file.number("seed", 1))) {
    versions.emplace_back();
    version_banks.push_back(0);
  }

  // A bucket written as walker+N is the one that the refill walker reaches N us after
  // the traffic starts.
  long walker_bucket(const std::string& token) const {
    return long((traffic_start_us + std::stod(token.substr(7))) * kRefillPerUs);
  }

  // Table lines of the case, with random prefix lists expanded.
  TableSet first_tables() {
    std::mt19937_64 random(uint64_t(file.number("seed", 1)) * 7 + 1);
    std::ostringstream text;
    for (const auto& line : file.all("table")) {
      for (const auto& word : split(line))
        text << (word.rfind("walker+", 0) == 0 ? std::to_string(walker_bucket(word)) : word) << " ";
      text << "\n";
    }
    const char* names[2] = {"src", "dst"};
    for (int trie = 0; trie < 2; ++trie) {
      std::string key = std::string(names[trie]) + "_prefixes";
      for (const auto& spec : file.all(key)) {
        auto words = split(spec);
        if (words.size() < 3) throw std::runtime_error(key + ": expected count shortest longest [profile=N]");
        size_t count = std::stoul(words[0]);
        int shortest = std::stoi(words[1]), longest = std::stoi(words[2]);
        std::string profile;
        long from = -1;
        for (size_t i = 3; i < words.size(); ++i) {
          if (words[i].rfind("from=walker+", 0) == 0)
            from = walker_bucket(words[i].substr(5));
          else if (words[i].rfind("from=", 0) == 0)
            from = std::stol(words[i].substr(5), nullptr, 0);
          else
            profile = " " + words[i];
        }
        PrefixList list = random_list(count, shortest, longest, random(), 0.3);
        for (const auto& prefix : list) {
          text << "prefix " << names[trie] << " " << format_prefix(prefix) << " ";
          if (from >= 0)
            text << from++ << "\n";
          else
            text << "auto" << profile << "\n";
        }
      }
    }
    std::string full = file.get("full_lists", "");
    TableSet tables;
    // Start automatic buckets where the refill walker will be when the traffic starts,
    // because the walker clamps every bucket it passes to the burst of the active profile,
    // and before the first commit that burst is 0.
    std::istringstream in(text.str());
    tables = read_tables(in, uint32_t(walker_bucket("walker+10")));
    if (!full.empty()) {
      auto words = split(full);
      if (words.size() != 2) throw std::runtime_error("full_lists: expected two list names");
      for (int trie = 0; trie < 2; ++trie) tables.prefixes[size_t(trie)] = capacity_list(words[size_t(trie)]);
    }
    return tables;
  }

  // Stages a change as the compiler splits it, one table version per commit.
  void stage_and_commit(const TableSet& next, bool setup) {
    if (setup) {
      CommitStep only;
      only.tables = next;
      stage_step(only, true);
      return;
    }
    for (const auto& step : compiler.commit_steps(next)) stage_step(step, false);
  }

  void stage_step(const CommitStep& step, bool setup) {
    const TableSet& next = step.tables;
    CommitPlan plan = compiler.stage(step);
    last_plan = plan;
    host.comment("stage version " + std::to_string(versions.size()) + ": " + std::to_string(plan.trie_writes.size()) +
                 " trie words, " + std::to_string(plan.table_writes.size()) + " table words, " +
                 std::to_string(plan.meter_writes.size()) + " new buckets, " + std::to_string(plan.reuse.size()) +
                 " reused" + (step.relocation ? ", relocation" : ""));
    if (setup && preload) {
      for (const auto& write : plan.meter_writes) initial_records[write.first] = preset(write.second);
    } else {
      host.trie_words(plan.trie_writes);
    }
    host.writes(plan.table_writes);
    for (uint32_t bucket : plan.reuse) host.reuse(bucket);

    // Write the first records after the commit, because until then the refill walker
    // clamps them to the zero burst of the empty bank.
    std::vector<std::pair<uint32_t, Record>> records;
    if (!(setup && preload)) {
      for (const auto& write : plan.meter_writes) {
        Record record = setup ? preset(write.second) : write.second;
        initial_records[write.first] = record;
        records.push_back({write.first, record});
      }
    }
    if (!setup)
      for (const auto& record : records) host.meter_write(record.first, record.second);
    host.write(kRegCommit, 1);
    host.lines.push_back("POLL " + hex16(kRegCommit) + " 00000001 00000000 200");
    if (setup)
      for (const auto& record : records) host.meter_write(record.first, record.second);
    compiler.commit();
    compiler.complete();

    // Drop the cached matches, because they are keyed by list addresses that move.
    lpm_cache.clear();
    walker_addresses.clear();
    versions.push_back(next);
    version_banks.push_back(compiler.active_bank());
  }

  // A core reset makes bank 0 active with the tables it holds. Commit the current tables
  // twice, so that both banks hold them again.
  void recommit_after_core_reset(double time_us) {
    size_t last = 0;
    for (size_t v = 0; v < versions.size(); ++v)
      if (version_banks[v] == 0) last = v;
    compiler.core_reset();
    versions.push_back(versions[last]);
    version_banks.push_back(0);
    host.comment("version " + std::to_string(versions.size() - 1) + " is bank 0 after the reset");
    stage_and_commit(compiler.current(), false);
    stage_and_commit(compiler.current(), false);
    switches.push_back({time_us, int(versions.size()) - 1});
  }

  Record preset(Record record) {
    for (const auto& spec : file.all("preset")) {
      for (const auto& field : split(spec)) {
        size_t equals = field.find('=');
        if (equals == std::string::npos) throw std::runtime_error("preset: expected field=value");
        std::string name = field.substr(0, equals);
        uint32_t value = uint32_t(std::stoul(field.substr(equals + 1), nullptr, 0));
        if (name == "hits") record.hits = value;
        else if (name == "drops") record.drops = value;
        else if (name == "tokens") record.tokens = value;
        else if (name == "age") record.age = value;
        else throw std::runtime_error("preset: unknown field " + name);
      }
    }
    return record;
  }

  // Random address inside a prefix.
  uint32_t inside(const Prefix& prefix) {
    uint32_t span = prefix.length == 0 ? ~0u : (prefix.length == 32 ? 0 : (~0u >> prefix.length));
    return prefix.address | (uint32_t(random()) & span);
  }

  std::map<const PrefixList*, std::unique_ptr<BruteLpm>> lpm_cache;

  uint32_t missing_address(const PrefixList& list) {
    auto& cached = lpm_cache[&list];
    if (!cached) cached.reset(new BruteLpm(list));
    const BruteLpm& lpm = *cached;
    for (int attempt = 0; attempt < 1000; ++attempt) {
      uint32_t ip = 0x01000000u + uint32_t(random() % 0xDE000000u);
      if (!lpm.lookup(ip).hit) return ip;
    }
    throw std::runtime_error("cannot find an address outside the prefixes");
  }

  uint32_t hit_address(const PrefixList& list, const PrefixList& other) {
    if (list.empty()) return missing_address(other);
    return inside(list[size_t(random() % list.size())]);
  }

  // An address whose longest match is the bucket that the refill walker reaches at
  // walker+N, which must belong to the given trie.
  std::map<std::pair<const PrefixList*, uint32_t>, uint32_t> walker_addresses;

  uint32_t walker_address(const TableSet& tables, int trie, const std::string& token) {
    uint32_t bucket = uint32_t(walker_bucket(token));
    if (int(bucket >> kLocalBucketBits) != trie)
      throw std::runtime_error("traffic: " + token + " is bucket " + std::to_string(bucket) + ", outside that trie");
    bucket &= uint32_t(kBucketsPerTrie - 1);
    const PrefixList& list = tables.prefixes[size_t(trie)];
    auto key = std::make_pair(&list, bucket);
    auto known = walker_addresses.find(key);
    if (known != walker_addresses.end()) return known->second;

    // take the owner's first address, or a random one inside it that no longer prefix covers
    auto& cached = lpm_cache[&list];
    if (!cached) cached.reset(new BruteLpm(list));
    for (const auto& prefix : list) {
      if (prefix.bucket != bucket) continue;
      uint32_t ip = prefix.address | (prefix.length < 32 ? 1u : 0u);
      std::mt19937_64 draw(bucket);
      for (int attempt = 0; attempt < 1000; ++attempt) {
        Match match = cached->lookup(ip);
        if (match.hit && match.bucket == bucket) {
          log << "gen " << file.name << ": " << token << " floods " << format_prefix(prefix) << " (bucket "
              << (uint32_t(trie) << kLocalBucketBits | bucket) << ") at " << format_prefix({ip, 32, 0}) << "\n";
          walker_addresses[key] = ip;
          return ip;
        }
        uint32_t span = prefix.length == 0 ? ~0u : (prefix.length == 32 ? 0 : (~0u >> prefix.length));
        ip = prefix.address | (uint32_t(draw()) & span);
      }
      break;
    }
    throw std::runtime_error("traffic: no address reaches bucket " + std::to_string(bucket) + " for " + token);
  }

  void add_traffic(const std::string& spec) {
    auto words = split(spec);
    if (words.size() < 2) throw std::runtime_error("traffic: expected port count [key=value...]");
    int port = std::stoi(words[0]);
    long count = std::stol(words[1]);
    if (port < 0 || port > 3) throw std::runtime_error("traffic: port out of range");
    std::map<std::string, std::string> options;
    for (size_t i = 2; i < words.size(); ++i) {
      size_t equals = words[i].find('=');
      if (equals == std::string::npos) throw std::runtime_error("traffic: expected key=value, got " + words[i]);
      options[words[i].substr(0, equals)] = words[i].substr(equals + 1);
    }
    auto option = [&](const std::string& key, const std::string& fallback) {
      auto it = options.find(key);
      return it == options.end() ? fallback : it->second;
    };
    static const std::set<std::string> known = {"kind", "mix", "size", "gap", "tags", "ihl", "proto", "frag",
                                                "bad_fcs", "rx_er", "declared", "flood", "dport", "sport",
                                                "pause", "start", "version", "flags"};
    for (const auto& entry : options)
      if (!known.count(entry.first)) throw std::runtime_error("traffic: unknown key " + entry.first);

    // kind mix
    std::vector<std::pair<std::string, int>> mix;
    if (options.count("mix")) {
      for (const auto& part : split(option("mix", ""), ',')) {
        size_t colon = part.find(':');
        if (colon == std::string::npos) throw std::runtime_error("traffic: mix wants kind:weight");
        mix.push_back({part.substr(0, colon), std::stoi(part.substr(colon + 1))});
      }
    } else {
      mix.push_back({option("kind", "hit"), 1});
    }
    int weight_sum = 0;
    for (const auto& entry : mix) weight_sum += entry.second;

    std::vector<int> sizes;
    for (const auto& part : split(option("size", "64"), ',')) {
      size_t star = part.find('*');
      int repeat = star == std::string::npos ? 1 : std::stoi(part.substr(star + 1));
      std::string size = part.substr(0, star);
      for (int i = 0; i < repeat; ++i) sizes.push_back(size == "random" ? -1 : std::stoi(size));
    }
    int gap = std::stoi(option("gap", "12"));
    int bad_fcs = std::stoi(option("bad_fcs", "0"));
    int rx_er = std::stoi(option("rx_er", "0"));
    double pause_us = std::stod(option("pause", "0"));
    double start_us = std::stod(option("start", "-1"));
    int version = options.count("version") ? std::stoi(option("version", "1")) : -1;

    for (long i = 0; i < count; ++i) {
      int pick = int(random() % uint64_t(weight_sum));
      std::string kind;
      for (const auto& entry : mix) {
        if (pick < entry.second) {
          kind = entry.first;
          break;
        }
        pick -= entry.second;
      }
      // The first frame of a port carries the traffic start in its gap.
      double time_us = (streams[size_t(port)].empty() ? traffic_start_us : 0.0) +
                       (port_bytes[size_t(port)] + gap + 8) * 0.008;
      const TableSet& tables = versions[size_t(version >= 0 ? version : version_at(time_us))];
      FrameSpec spec;
      spec.port = uint8_t(port);
      spec.tag = uint32_t(streams[size_t(port)].size());
      int size = sizes[size_t(i) % sizes.size()];
      spec.length = size < 0 ? 64 + int(random() % (1518 - 64 + 1)) : size;

      std::string tags = option("tags", "0");
      spec.tags = tags == "mix" ? int(random() % 3) : std::stoi(tags);
      std::string ihl = option("ihl", "5");
      spec.ihl = ihl == "mix" ? 5 + int(random() % 11) : std::stoi(ihl);
      std::string proto = option("proto", "udp");
      if (proto == "mix") proto = (random() & 1) ? "tcp" : "udp";
      spec.protocol = proto == "tcp" ? 6 : proto == "icmp" ? 1 : 17;
      spec.dst_port = uint16_t(std::stoul(option("dport", "53"), nullptr, 0));
      spec.src_port = uint16_t(options.count("sport") ? std::stoul(option("sport", "0"), nullptr, 0)
                                                      : 1024 + random() % 60000);
      spec.tcp_flags = uint8_t(std::stoul(option("flags", "0x02"), nullptr, 0));
      std::string frag = option("frag", "none");
      if (frag == "mix") frag = std::vector<std::string>{"none", "first", "later"}[random() % 3];
      if (frag == "first") spec.fragment = 0x2000;
      if (frag == "later") spec.fragment = uint16_t(0x2000 | (1 + random() % 100));

      // addresses by kind
      const PrefixList& src = tables.prefixes[0];
      const PrefixList& dst = tables.prefixes[1];
      if (kind == "hit") {
        spec.src_ip = hit_address(src, src);
        spec.dst_ip = hit_address(dst, dst);
      } else if (kind == "src") {
        spec.src_ip = hit_address(src, src);
        spec.dst_ip = missing_address(dst);
      } else if (kind == "miss") {
        spec.src_ip = missing_address(src);
        spec.dst_ip = missing_address(dst);
      } else if (kind == "nomatch") {
        spec.src_ip = hit_address(src, src);
        spec.dst_ip = hit_address(dst, dst);
        spec.protocol = 1;
      } else if (kind == "nonip") {
        spec.ethertype = (random() & 1) ? 0x86DD : 0x0806;
      } else if (kind == "flood") {
        auto target = split(option("flood", ""), ':');
        if (target.size() != 2) throw std::runtime_error("traffic: flood wants src|dst:prefix");
        uint32_t ip = 0;
        if (target[1].rfind("walker+", 0) == 0) {
          ip = walker_address(tables, target[0] == "src" ? 0 : 1, target[1]);
        } else {
          Prefix prefix = parse_prefix(target[1]);
          ip = prefix.address | (prefix.length < 32 ? 1u : 0u);
        }
        if (target[0] == "src") {
          spec.src_ip = ip;
          spec.dst_ip = missing_address(dst);
        } else {
          spec.dst_ip = ip;
          spec.src_ip = missing_address(src);
        }
      } else if (kind == "return") {
        spec.src_ip = 0xC0000200u | uint32_t(random() & 0xFF);
        spec.dst_ip = 0xC6336400u | uint32_t(random() & 0xFF);
      } else {
        throw std::runtime_error("traffic: unknown kind " + kind);
      }

      // declared total length
      size_t l2 = 14 + 4 * size_t(spec.tags);
      int natural = spec.length - 4 - int(l2);
      std::string declared = option("declared", "");
      if (!declared.empty()) {
        if (declared[0] == '+' || declared[0] == '-')
          spec.declared_total = natural + std::stoi(declared);
        else
          spec.declared_total = std::stoi(declared);
      }
      int headers = 4 * spec.ihl + (spec.protocol == 6 ? 20 : 8);
      if (spec.ethertype == 0x0800 && natural < headers) {
        // shorten the options first, then pad the frame
        spec.ihl = 5;
        headers = 20 + (spec.protocol == 6 ? 20 : 8);
        if (natural < headers) spec.length = int(l2) + headers + 4;
      }
      if (spec.ethertype == 0x0800 && spec.declared_total == 0 && natural < 46) spec.declared_total = headers;

      bool bad = int(random() % 100) < bad_fcs;
      bool error = !bad && int(random() % 100) < rx_er;
      spec.bad_fcs = bad;
      StreamFrame frame;
      frame.bytes = build_frame(spec);
      frame.ipg = gap;
      if (i == 0 && pause_us > 0) frame.ipg += int(pause_us * 125);
      if (streams[size_t(port)].empty()) frame.ipg += int(traffic_start_us * 125);
      if (i == 0 && start_us >= 0) {
        double wanted = (traffic_start_us + start_us) * 125;
        if (port_bytes[size_t(port)] + frame.ipg < wanted) frame.ipg = int(wanted - port_bytes[size_t(port)]);
      }
      // put RX_ER after the headers, so that the descriptor is complete
      if (error) {
        int after_headers = int(l2) + (spec.ethertype == 0x0800 ? 4 * spec.ihl + (spec.protocol == 6 ? 20 : 8) : 0);
        frame.err_index = std::min(int(frame.bytes.size()) - 1, std::max(int(frame.bytes.size()) - 8, after_headers));
      }
      port_bytes[size_t(port)] += frame.ipg + 8 + double(frame.bytes.size());
      streams[size_t(port)].push_back(frame);
      ++counts[size_t(port)][kind];
      if (bad) ++counts[size_t(port)]["bad_fcs"];
      if (error) ++counts[size_t(port)]["rx_er"];
    }
  }

  double frame_start_us(int port, long index) const {
    double bytes = 0;
    const auto& stream = streams[size_t(port)];
    for (long i = 0; i <= index && i < long(stream.size()); ++i) {
      bytes += stream[size_t(i)].ipg + 8;
      if (i < index) bytes += double(stream[size_t(i)].bytes.size());
    }
    return bytes * 0.008;
  }
};

}  // namespace

void generate(const CaseFile& file, const std::string& out_dir, std::ostream& log) {
  Generator gen(file, log);
  std::string load = file.get("load", "registers");
  if (load != "registers" && load != "preload") throw std::runtime_error("load must be registers or preload");
  gen.preload = load == "preload";
  for (size_t slash = out_dir.find('/', 1); ; slash = out_dir.find('/', slash + 1)) {
    ::mkdir(out_dir.substr(0, slash).c_str(), 0755);
    if (slash == std::string::npos) break;
  }
  log << "gen " << file.name << ": seed " << file.number("seed", 1) << ", tables by " << load << "\n";

  // set up, stage and commit the first tables
  gen.host.comment("case " + file.name);
  gen.host.comment("wait for both PLLs, then check the device");
  gen.host.lines.push_back("POLL " + hex16(kRegStatus) + " 00000006 00000006 500");
  gen.host.lines.push_back("R " + hex16(kRegId) + " " + hex32(kDeviceId) + " ffffffff");
  TableSet first = gen.first_tables();

  // The setup time does not depend on the bucket numbers that depend on it. The estimate
  // is about 1.5 times what the testbench's host model takes, so 30 us of margin do.
  double setup_guess = 0;
  {
    Compiler probe;
    CommitPlan plan = probe.stage(first);
    HostScript script;
    if (!gen.preload) {
      script.trie_words(plan.trie_writes);
      for (const auto& write : plan.meter_writes) script.meter_write(write.first, write.second);
    }
    script.writes(plan.table_writes);
    setup_guess = host_script_us(script.lines) + host_script_us(gen.host.lines);
  }
  gen.traffic_start_us = double(file.number("start_us", long(setup_guess + 30)));
  first = gen.first_tables();
  log << "gen " << file.name << ": host setup estimated at " << long(setup_guess) << " us, traffic starts at "
      << long(gen.traffic_start_us) << " us\n";

  gen.stage_and_commit(first, true);
  gen.host.comment("leave bypass");
  gen.host.write(kRegControl, 1);
  gen.host.lines.push_back("POLL " + hex16(kRegStatus) + " 00000001 00000000 2000");
  if (file.has("watchdog_ms")) gen.host.write(kRegWdogTimeout, uint32_t(file.number("watchdog_ms", 0)));

  // Draw the traffic once for its timing, place the host actions, then draw it again
  // so that frames after a commit aim at the new tables.
  std::vector<std::string> traffic = file.all("traffic");
  std::vector<std::string> at_lines = file.all("at");
  for (const auto& spec : traffic) gen.add_traffic(spec);

  // host actions in order of their frame times
  struct Timed {
    double time;
    int port;
    long frame;
    std::string command;
  };
  std::vector<Timed> timed;
  for (const auto& line : at_lines) {
    auto words = split(line);
    if (words.size() < 3) throw std::runtime_error("at: expected port frame command");
    int port = std::stoi(words[0]);
    long frame = std::stol(words[1]);
    std::string command = line.substr(line.find(words[2], words[0].size() + words[1].size()));
    timed.push_back({gen.frame_start_us(port, frame), port, frame, command});
  }
  std::stable_sort(timed.begin(), timed.end(), [](const Timed& a, const Timed& b) { return a.time < b.time; });

  for (const auto& action : timed) {
    auto words = split(action.command);
    if (words.empty()) throw std::runtime_error("at: missing command");
    size_t first_line = gen.host.lines.size();
    gen.host.comment("at frame " + std::to_string(action.frame) + " of port " + std::to_string(action.port) +
                     ", about " + std::to_string(long(action.time)) + " us: " + action.command);
    gen.host.lines.push_back("WAIT_FRAMES " + std::to_string(action.port) + " " + std::to_string(action.frame + 1));
    const std::string& verb = words[0];
    if (verb == "commit") {
      TableSet next = gen.compiler.current();
      for (size_t i = 1; i < words.size(); ++i) {
        const std::string& option = words[i];
        size_t equals = option.find('=');
        std::string key = option.substr(0, equals);
        std::string value = equals == std::string::npos ? "" : option.substr(equals + 1);
        if (key == "replace" || key == "reuse" || key == "remove") {
          // swap prefixes for new ones, which keep the old buckets for reuse, or drop them
          size_t count = std::stoul(value);
          for (int trie = 0; trie < 2; ++trie) {
            if (key == "reuse" && trie == 1) break;
            PrefixList& list = next.prefixes[size_t(trie)];
            std::set<uint32_t> used;
            std::set<std::pair<uint32_t, int>> present;
            for (const auto& prefix : list) {
              used.insert(prefix.bucket);
              present.insert({prefix.address, prefix.length});
            }
            PrefixList fresh = key == "remove" ? PrefixList() : random_list(count, 24, 24, gen.random(), 0.0);
            PrefixList spare;
            for (size_t k = 0; k < count && !list.empty(); ++k) {
              size_t victim = size_t(gen.random() % list.size());
              uint32_t bucket = list[victim].bucket;
              list.erase(list.begin() + long(victim));
              if (key == "remove") continue;

              // draw again for a new prefix that is already in the list
              Prefix added = fresh[k];
              while (present.count({added.address, added.length})) {
                if (spare.empty()) spare = random_list(count, 24, 24, gen.random(), 0.0);
                added = spare.back();
                spare.pop_back();
              }
              present.insert({added.address, added.length});
              if (key == "reuse") {
                added.bucket = bucket;
              } else {
                // take the next free bucket from the victim's range on, wrapping at the end
                uint32_t candidate = bucket & ~0xFFFu;
                size_t tried = 0;
                while (used.count(candidate) && ++tried < size_t(kBucketsPerTrie))
                  candidate = (candidate + 1) & uint32_t(kBucketsPerTrie - 1);
                if (used.count(candidate)) throw std::runtime_error("commit: no free bucket for replace");
                added.bucket = candidate;
              }
              used.insert(added.bucket);
              list.push_back(added);
            }
            try {
              list = normalize(list);
            } catch (const std::exception&) {
              throw std::runtime_error("commit: a new prefix collides with an old one, change the seed");
            }
          }
        } else if (key == "rule") {
          std::string text = value;
          std::replace(text.begin(), text.end(), ',', ' ');
          std::istringstream rule_in("rule " + text + "\n");
          TableSet parsed = read_tables(rule_in);
          size_t index = std::stoul(split(text)[0]);
          next.rules[index] = parsed.rules[index];
        } else {
          throw std::runtime_error("commit: unknown option " + option);
        }
      }
      gen.stage_and_commit(next, false);

      // aim at the new tables once the host is likely to have committed them
      std::vector<std::string> staged(gen.host.lines.begin() + long(first_line), gen.host.lines.end());
      gen.switches.push_back({action.time + host_script_us(staged) + 10, int(gen.versions.size()) - 1});
    } else if (verb == "reset") {
      if (words.size() != 2) throw std::runtime_error("reset: expected core, tx or rxN");
      uint32_t bit = words[1] == "core" ? 1u : words[1] == "tx" ? 2u : 0u;
      if (words[1].rfind("rx", 0) == 0) bit = 1u << (4 + std::stoi(words[1].substr(2)));
      if (!bit) throw std::runtime_error("reset: unknown domain " + words[1]);
      gen.host.write(kRegReset, bit);
      gen.host.comment("first access after the reset ends");
      gen.host.lines.push_back("WAIT_US 2");
      gen.host.lines.push_back("R " + hex16(kRegId) + " " + hex32(kDeviceId) + " ffffffff");
      gen.host.write(kRegScratch, 0x5A5A0000u | uint32_t(action.frame & 0xFFFF));
      gen.host.lines.push_back("R " + hex16(kRegScratch) + " " + hex32(0x5A5A0000u | uint32_t(action.frame & 0xFFFF)) +
                               " ffffffff");
      if (words[1] == "core") gen.recommit_after_core_reset(action.time);
    } else if (verb == "rxstop") {
      gen.host.lines.push_back("RXSTOP " + words.at(1) + " " + words.at(2));
    } else if (verb == "pllfail") {
      if (words.size() < 3 || words.size() > 4 || (words[1] != "tx" && words[1] != "core") ||
          (words.size() == 4 && words[3] != "stop"))
        throw std::runtime_error("pllfail: expected tx|core <us> [stop]");
      gen.host.lines.push_back("PLLFAIL " + words[1] + " " + words[2] + (words.size() == 4 ? " stop" : ""));
      if (words[1] == "core") {
        // A core PLL failure resets the core domain, so wait for it to come back and
        // reload both banks as after a core reset.
        gen.host.lines.push_back("WAIT_US " + std::to_string(std::stol(words[2]) + 20));
        gen.host.lines.push_back("POLL " + hex16(kRegStatus) + " 00000005 00000005 1000");
        gen.recommit_after_core_reset(action.time);
      }
    } else if (verb == "write_record") {
      if (words.size() < 2) throw std::runtime_error("write_record: expected bucket [field=value...]");
      long bucket = words[1].rfind("walker+", 0) == 0 ? gen.walker_bucket(words[1]) : std::stol(words[1], nullptr, 0);
      Record record;
      for (size_t i = 2; i < words.size(); ++i) {
        size_t equals = words[i].find('=');
        if (equals == std::string::npos) throw std::runtime_error("write_record: expected field=value");
        std::string name = words[i].substr(0, equals);
        uint32_t value = uint32_t(std::stoul(words[i].substr(equals + 1), nullptr, 0));
        if (name == "tokens") record.tokens = value;
        else if (name == "hits") record.hits = value;
        else if (name == "drops") record.drops = value;
        else if (name == "age") record.age = value;
        else if (name == "peak") record.peak = value;
        else throw std::runtime_error("write_record: unknown field " + name);
      }
      gen.host.meter_write(uint32_t(bucket), record);
    } else if (verb == "events") {
      gen.host.lines.push_back("EVENTS");
    } else if (verb == "wait") {
      gen.host.lines.push_back("WAIT_US " + words.at(1));
    } else if (verb == "read_record") {
      gen.host.write(kRegMeterBucket, uint32_t(std::stoul(words.at(1), nullptr, 0)));
      gen.host.meter_command(2);
    } else if (verb == "raw") {
      gen.host.lines.push_back(action.command.substr(4));
    } else if (!sampler_command(gen.host, words) && !readback_command(gen.host, words, gen.last_plan)) {
      throw std::runtime_error("at: unknown command " + verb);
    }
  }
  // harvest the events once every frame has been decided
  gen.host.comment("harvest the events after the last frame");
  for (int port = 0; port < 4; ++port)
    if (!gen.streams[size_t(port)].empty())
      gen.host.lines.push_back("WAIT_FRAMES " + std::to_string(port) + " " +
                               std::to_string(gen.streams[size_t(port)].size()));
  gen.host.lines.push_back("WAIT_US 30");
  gen.host.lines.push_back("EVENTS");
  gen.host.nothing_refused();
  gen.host.lines.push_back("END");

  gen.clear_traffic();
  gen.random.seed(uint64_t(file.number("seed", 1)) + 1000);
  for (const auto& spec : traffic) gen.add_traffic(spec);

  // write the folder
  auto open = [&](const std::string& name) {
    std::ofstream out(out_dir + "/" + name);
    if (!out) throw std::runtime_error("cannot write " + out_dir + "/" + name);
    return out;
  };
  for (int port = 0; port < 4; ++port) {
    std::ofstream out = open("rx" + std::to_string(port) + ".txt");
    for (const auto& frame : gen.streams[size_t(port)])
      out << frame.ipg << " " << frame.err_index << " " << to_hex(frame.bytes) << "\n";
    std::ostringstream summary;
    for (const auto& count : gen.counts[size_t(port)]) summary << " " << count.first << " " << count.second;
    double end_us = gen.streams[size_t(port)].empty()
                        ? 0
                        : gen.frame_start_us(port, long(gen.streams[size_t(port)].size()) - 1);
    log << "gen " << file.name << ": rx" << port << ".txt " << gen.streams[size_t(port)].size() << " frames,"
        << summary.str() << ", last frame at about " << long(end_us) << " us\n";
  }
  {
    std::ofstream out = open("host.txt");
    for (const auto& line : gen.host.lines) out << line << "\n";
    log << "gen " << file.name << ": host.txt " << gen.host.lines.size() << " lines\n";
  }
  if (gen.preload) {
    std::ofstream trie = open("trie.hex");
    // the image of version 1, as staged before any later change
    Compiler first_only;
    first_only.stage(gen.versions[1]);
    write_trie_image(trie, first_only);
    std::ofstream meter = open("meter.hex");
    char text[40];
    uint32_t next = ~0u;
    for (const auto& entry : gen.initial_records) {
      uint32_t address = entry.first << 1;
      if (address != next) {
        std::snprintf(text, sizeof text, "@%05x\n", address);
        meter << text;
      }
      std::snprintf(text, sizeof text, "%09llx\n%09llx\n", (unsigned long long)entry.second.word0(),
                    (unsigned long long)entry.second.word1());
      meter << text;
      next = address + 2;
    }
    log << "gen " << file.name << ": trie.hex and meter.hex (" << gen.initial_records.size() << " records)\n";
  } else {
    std::remove((out_dir + "/trie.hex").c_str());
    std::remove((out_dir + "/meter.hex").c_str());
  }
  {
    std::ofstream out = open("versions.txt");
    for (size_t v = 0; v < gen.versions.size(); ++v) {
      out << "version " << v << " bank " << gen.version_banks[v] << "\n";
      write_tables(out, gen.versions[v]);
    }
    out << "end\n";
    log << "gen " << file.name << ": versions.txt " << gen.versions.size() << " table versions\n";
  }
  {
    std::ofstream out = open("case.txt");
    out << "name = " << file.name << "\n";
    for (const auto& entry : file.values)
      for (const auto& value : entry.second) out << entry.first << " = " << value << "\n";
  }
}

}  // namespace mastiff
