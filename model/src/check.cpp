// Result checker

#include "check.h"

#include <algorithm>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>

#include "compiler.h"
#include "frame.h"
#include "meter.h"
#include "sampler.h"
#include "tables.h"
#include "trie.h"

namespace mastiff {

namespace {

constexpr uint64_t kLatencyLimitPs = 4000000;
constexpr int64_t kPacingJitter = 12;
constexpr int kResyncLimit = 64;

struct Tally {
  std::ostream& out;
  std::map<std::string, std::pair<long, long>> groups;
  std::map<std::string, long> printed;

  void pass(const std::string& group) { ++groups[group].first; }

  void fail(const std::string& group, const std::string& message) {
    ++groups[group].second;
    if (++printed[group] <= 20) out << "FAIL " << group << ": " << message << "\n";
    if (printed[group] == 21) out << "FAIL " << group << ": further failures not printed\n";
  }

  void expect(bool condition, const std::string& group, const std::string& message) {
    if (condition)
      pass(group);
    else
      fail(group, message);
  }

  long failed() const {
    long total = 0;
    for (const auto& group : groups) total += group.second.second;
    return total;
  }
};

std::vector<std::string> words_of(const std::string& line) {
  std::vector<std::string> words;
  std::istringstream in(line);
  for (std::string word; in >> word;) words.push_back(word);
  return words;
}

bool parse_unsigned(const std::string& text, int base, uint64_t& value) {
  if (text.empty()) return false;
  try {
    size_t used = 0;
    value = std::stoull(text, &used, base);
    return used == text.size() && text[0] != '-';
  } catch (const std::exception&) {
    return false;
  }
}

// One point where a bank became active, at a commit or a core reset.
struct Activation {
  int bank = 0;
  bool after_reset = false;
  Bank tables;
  std::shared_ptr<std::vector<uint64_t>> trie;
  std::vector<uint32_t> reuse;
  size_t version = 0;
};

struct RxFrame {
  Bytes bytes;
  bool rx_error = false;
};

struct HostWrite {
  uint32_t bucket;
  Record record;
};

struct Expected {
  bool hit[2] = {false, false};
  uint32_t bucket[2] = {0, 0};
  uint32_t charge_len = 64;
  uint32_t cut_len = 0;
  bool metered = false;
};

class Checker {
 public:
  Checker(const std::string& stimulus, const std::string& results, std::ostream& out)
      : stimulus_(stimulus), results_(results), out_(out), tally_{out, {}, {}} {}

  int run() {
    out_ << "check: stimulus " << stimulus_ << ", results " << results_ << "\n";
    read_stimulus();
    replay_meter_log();
    check_transmit();
    check_final_memory();
    check_events();
    check_summary();
    check_samples();
    for (const auto& group : tally_.groups)
      out_ << "check " << group.first << ": " << group.second.first << " passed, " << group.second.second
           << " failed\n";
    long passed = 0;
    for (const auto& group : tally_.groups) passed += group.second.first;
    out_ << passed << " passed, " << tally_.failed() << " failed\n";
    return int(std::min<long>(tally_.failed(), 1000000));
  }

 private:
  std::string stimulus_, results_;
  std::ostream& out_;
  Tally tally_;

  std::array<std::vector<RxFrame>, 4> rx_;
  std::vector<Activation> activations_;
  std::vector<TableSet> versions_;
  std::vector<int> version_banks_;
  std::deque<HostWrite> host_writes_;
  std::deque<uint32_t> host_reads_;
  std::map<uint32_t, Record> records_;
  std::set<uint32_t> touched_;
  std::vector<uint64_t> events_;
  std::vector<int64_t> events_cycle_;

  // Full count of each counter (bucket << 1 | drops) since its last host write, the event
  // position of that write, the reuse RECORD headers, and the refills that kept a counter
  // above 2^14 with the core cycle of each
  std::map<uint32_t, int64_t> totals_;
  std::map<uint32_t, size_t> barriers_;
  std::set<size_t> reuse_records_;
  std::vector<int64_t> refused_cycles_;
  std::map<uint32_t, uint64_t> final_words_;
  std::set<uint32_t> around_end_;
  bool lossy_ = false;
  long min_refill_meets_ = -1;
  bool core_reset_ = false;
  bool bypass_allowed_ = false;

  // decision by frame index, per inspected port (0 = rx0, 1 = rx2)
  std::array<std::map<long, bool>, 2> decisions_;
  std::array<std::map<long, uint32_t>, 2> cut_lengths_;
  std::array<std::map<long, size_t>, 2> op_activation_;

  bool open(const std::string& path, std::ifstream& in, const std::string& group) {
    in.open(path);
    if (!in) {
      tally_.fail(group, "missing file " + path);
      return false;
    }
    return true;
  }

  // Read the frames, versions and host script
  void read_stimulus() {
    for (int port = 0; port < 4; ++port) {
      std::ifstream in;
      std::string path = stimulus_ + "/rx" + std::to_string(port) + ".txt";
      if (!open(path, in, "stimulus")) continue;
      std::string line;
      long number = 0;
      while (std::getline(in, line)) {
        ++number;
        auto words = words_of(line);
        if (words.empty() || words[0][0] == '#') continue;
        try {
          if (words.size() != 3) throw std::runtime_error("three fields expected");
          RxFrame frame;
          frame.rx_error = std::stol(words[1]) >= 0;
          frame.bytes = from_hex(words[2]);
          rx_[size_t(port)].push_back(frame);
        } catch (const std::exception& error) {
          tally_.fail("stimulus", path + ":" + std::to_string(number) + ": " + error.what());
        }
      }
    }
    read_versions();
    read_case();
    scan_resets();
    for (size_t i = 0; i < reset_banks_.size(); ++i)
      tally_.expect(reset_banks_[i] == 0, "refill",
                    "bank " + std::to_string(reset_banks_[i]) + " is active after core reset " + std::to_string(i + 1));
    replay_host();
    out_ << "check: " << rx_[0].size() << "/" << rx_[1].size() << "/" << rx_[2].size() << "/" << rx_[3].size()
         << " frames on rx0..3, " << activations_.size() << " table activations"
         << (lossy_ ? ", frames may be lost to resets or stops" : "")
         << (bypass_allowed_ ? ", bypass expected" : "") << "\n";
  }

  // Take the expectations of the case. Stimulus written by hand may have no case.txt.
  void read_case() {
    std::ifstream in(stimulus_ + "/case.txt");
    std::string line;
    while (std::getline(in, line)) {
      auto words = words_of(line);
      if (words.size() < 1 || words[0] != "min_refill_meets") continue;
      uint64_t value = 0;
      if (words.size() != 3 || words[1] != "=" || !parse_unsigned(words[2], 10, value)) {
        tally_.fail("stimulus", "case.txt: cannot parse '" + line + "'");
        continue;
      }
      min_refill_meets_ = long(value);
    }
  }

  void read_versions() {
    std::ifstream in;
    if (!open(stimulus_ + "/versions.txt", in, "stimulus")) return;
    std::string line, block;
    bool ended = false;
    auto flush = [&]() {
      if (versions_.empty() && block.empty()) return;
      std::istringstream text(block);
      versions_.back() = read_tables(text);
      block.clear();
    };
    while (std::getline(in, line)) {
      auto words = words_of(line);
      if (!words.empty() && words[0] == "version") {
        if (!versions_.empty()) flush();
        if (words.size() != 4) throw std::runtime_error("versions.txt: bad version line");
        versions_.emplace_back();
        version_banks_.push_back(std::stoi(words[3]));
      } else if (!words.empty() && words[0] == "end") {
        if (!versions_.empty()) flush();
        ended = true;
      } else {
        block += line + "\n";
      }
    }
    tally_.expect(ended, "stimulus", "versions.txt has no end line");
  }

  // The active bank after each core reset, from the first refill after the walker
  // restarts at bucket 0. It must be bank 0.
  std::vector<int> reset_banks_;

  void scan_resets() {
    std::ifstream in(results_ + "/meter.log");
    std::string line;
    int64_t previous = -1;
    bool waiting = false;
    while (std::getline(in, line)) {
      auto words = words_of(line);
      if (words.size() != 13 || words[1] != "1") continue;
      uint64_t bucket = 0;
      if (!parse_unsigned(words[6], 10, bucket)) continue;
      if (previous >= 0 && bucket == 0 && previous != kBuckets - 1) waiting = true;
      if (waiting) {
        reset_banks_.push_back(words[4] == "1" ? 1 : 0);
        waiting = false;
      }
      previous = int64_t(bucket);
    }
  }

  // A core reset, or a core PLL failure, makes bank 0 active and keeps the tables of both banks
  void core_reset_activation(const std::array<Bank, 2>& banks, const std::shared_ptr<std::vector<uint64_t>>& trie,
                             int& active) {
    core_reset_ = true;
    active = 0;
    Activation next;
    next.bank = 0;
    next.tables = banks[0];
    next.trie = trie;
    next.after_reset = true;
    activations_.push_back(next);
  }

  void replay_host() {
    // trie SRAM at time 0
    auto trie = std::make_shared<std::vector<uint64_t>>(size_t(1) << 20, 0);
    std::ifstream image(stimulus_ + "/trie.hex");
    if (image) {
      std::string word;
      uint64_t address = 0, value = 0;
      while (image >> word) {
        if (word[0] == '@') {
          if (!parse_unsigned(word.substr(1), 16, address)) tally_.fail("stimulus", "trie.hex: bad address");
        } else if (parse_unsigned(word, 16, value) && address < trie->size()) {
          (*trie)[address++] = value;
        } else {
          tally_.fail("stimulus", "trie.hex: bad word " + word);
        }
      }
    }
    std::ifstream meter(stimulus_ + "/meter.hex");
    if (meter) {
      std::string word;
      uint64_t address = 0, value = 0;
      std::map<uint64_t, uint64_t> words;
      while (meter >> word) {
        if (word[0] == '@') {
          if (!parse_unsigned(word.substr(1), 16, address)) tally_.fail("stimulus", "meter.hex: bad address");
        } else if (parse_unsigned(word, 16, value)) {
          words[address++] = value;
        } else {
          tally_.fail("stimulus", "meter.hex: bad word " + word);
        }
      }
      for (const auto& entry : words)
        if (!(entry.first & 1))
          records_[uint32_t(entry.first >> 1)] = Record::from_words(entry.second, words[entry.first | 1]);
    }

    std::array<Bank, 2> banks{};
    int active = 0;
    Activation first;
    first.bank = 0;
    first.trie = trie;
    activations_.push_back(first);
    std::vector<uint32_t> reuse;
    uint32_t trie_address = 0, trie_low = 0;
    uint32_t meter_registers[5] = {0, 0, 0, 0, 0};

    std::ifstream in;
    if (!open(stimulus_ + "/host.txt", in, "stimulus")) return;
    std::string line;
    bool refused = false;
    while (std::getline(in, line)) {
      auto words = words_of(line);
      if (refused_marker(words)) {
        refused = true;
        continue;
      }
      if (words.empty() || words[0][0] == '#') continue;
      const std::string& command = words[0];
      if (command == "RXSTOP" || command == "PLLFAIL") lossy_ = true;
      if (refused && command == "W") {
        refused = false;
        continue;
      }
      if (command == "PLLFAIL") bypass_allowed_ = true;
      if (command == "PLLFAIL" && words.size() >= 2 && words[1] == "core") core_reset_activation(banks, trie, active);
      if (command != "W" && command != "WB") continue;
      uint64_t address = 0, value = 0;
      std::vector<uint32_t> data;
      parse_unsigned(words[1], 16, address);
      size_t first_data = command == "W" ? 2 : 3;
      for (size_t i = first_data; i < words.size(); ++i) {
        parse_unsigned(words[i], 16, value);
        data.push_back(uint32_t(value));
      }
      for (size_t i = 0; i < data.size(); ++i) {
        RegisterWrite write{uint32_t(address + i), data[i]};
        if (apply_table_write(banks[size_t(1 - active)], write)) continue;
        switch (write.address) {
          case kRegTrieAddr:
            trie_address = write.data & 0xFFFFF;
            break;
          case kRegTrieDataLo:
            trie_low = write.data;
            break;
          case kRegTrieDataHi:
            if (activations_.back().trie == trie) trie = std::make_shared<std::vector<uint64_t>>(*trie);
            (*trie)[trie_address] = (uint64_t(write.data & 0xF) << 32) | trie_low;
            trie_address = (trie_address + 1) & 0xFFFFF;
            break;
          case kRegMeterBucket:
          case kRegMeterW0Lo:
          case kRegMeterW0Hi:
          case kRegMeterW1Lo:
          case kRegMeterW1Hi:
            meter_registers[write.address - kRegMeterBucket] = write.data;
            break;
          case kRegMeterCmd: {
            uint32_t bucket = meter_registers[0] & 0x7FFFF;
            if (write.data == 1) {
              uint64_t word0 = (uint64_t(meter_registers[2] & 0xF) << 32) | meter_registers[1];
              uint64_t word1 = (uint64_t(meter_registers[4] & 0xF) << 32) | meter_registers[3];
              host_writes_.push_back({bucket, Record::from_words(word0, word1)});
            } else if (write.data == 2) {
              host_reads_.push_back(bucket);
            }
            break;
          }
          case kRegReuse:
            reuse.push_back(write.data & 0x7FFFF);
            break;
          case kRegCommit:
            if (write.data & 1) {
              active = 1 - active;
              Activation next;
              next.bank = active;
              next.tables = banks[size_t(active)];
              next.trie = trie;
              next.reuse = reuse;
              reuse.clear();
              activations_.push_back(next);
            }
            break;
          case kRegReset:
            if (write.data) lossy_ = true;
            if (write.data & 1) core_reset_activation(banks, trie, active);
            break;
          case kRegControl:
            if (write.data & 2) bypass_allowed_ = true;
            break;
          case kRegWdogTimeout:
            if (write.data & 0xFFFF) bypass_allowed_ = true;
            break;
          default:
            break;
        }
      }
    }

    // tie each activation to its table version
    if (activations_.size() != versions_.size()) {
      tally_.fail("stimulus", "host.txt activates " + std::to_string(activations_.size()) +
                                  " table versions, versions.txt lists " + std::to_string(versions_.size()));
    } else {
      for (size_t i = 0; i < activations_.size(); ++i) {
        activations_[i].version = i;
        tally_.expect(version_banks_[i] == activations_[i].bank, "stimulus",
                      "version " + std::to_string(i) + " is in the wrong bank");
      }
    }
  }

  // Refill and host ops take the active bank when they issue, and the log is in issue
  // order, so they follow the flips exactly. A packet op carries the epoch of its
  // classification, so with the other bank it belongs either to the version before (an
  // op still in flight at the flip) or to the next one, before a refill has shown that
  // flip. The next refill or host op in the log decides, because a commit waits until
  // every op of the version before it has retired.
  size_t current_ = 0;

  size_t following(size_t index) const {
    size_t next = index + 1;
    while (next < activations_.size() && activations_[next].bank == activations_[index].bank &&
           !activations_[next].after_reset)
      ++next;
    return next;
  }

  // The refill walker restarts at a core reset, which moves to the tables after it.
  void core_reset_seen() {
    size_t next = current_ + 1;
    if (next < activations_.size() && activations_[next].after_reset) current_ = next;
  }

  bool resolve_epoch(int epoch, bool packet, int next_active_epoch, size_t& index) {
    if (activations_[current_].bank == epoch) {
      index = current_;
      return true;
    }
    size_t next = following(current_);
    size_t previous = current_;
    while (previous > 0 && activations_[previous].bank == activations_[current_].bank) --previous;
    bool can_advance = next < activations_.size();
    bool can_go_back = packet && activations_[previous].bank == epoch && previous != current_;
    if (can_advance && (!can_go_back || next_active_epoch == epoch)) {
      current_ = next;
      index = next;
      return true;
    }
    if (can_go_back) {
      index = previous;
      return true;
    }
    return false;
  }

  Expected expect_frame(const Activation& activation, const Bytes& bytes) {
    Expected expected;
    Descriptor descriptor = parse_frame(bytes, 0);
    expected.charge_len = descriptor.charge_len;
    expected.cut_len = descriptor.cut_len;
    int rule = classify(activation.tables, descriptor);
    if (rule < 0) return expected;
    const Rule& match = activation.tables.rules[size_t(rule)];
    bool metered[2] = {match.meter_src, match.meter_dst};
    uint32_t address[2] = {descriptor.src_ip, descriptor.dst_ip};
    const TableSet* version = activation.version < versions_.size() ? &versions_[activation.version] : nullptr;
    for (int trie = 0; trie < 2; ++trie) {
      if (!metered[trie]) continue;
      expected.metered = true;

      // walk the image that the host wrote and compare with the plain match
      WalkResult walk = walk_image(activation, trie, address[trie]);
      if (version) {
        BruteLpm& lpm = brute(activation.version, trie, *version);
        Match match_plain = lpm.lookup(address[trie]);
        tally_.expect(match_plain.hit == walk.hit && (!walk.hit || match_plain.bucket == walk.bucket), "lookup",
                      "trie image and prefix list disagree for " + format_prefix({address[trie], 32, 0}));
      }
      tally_.expect(walk.reads <= kWalkReadLimit, "lookup", "walk longer than six reads");
      expected.hit[trie] = walk.hit;
      expected.bucket[trie] = (uint32_t(trie) << 18) | walk.bucket;
    }
    return expected;
  }

  std::map<std::pair<size_t, int>, std::unique_ptr<BruteLpm>> brute_;

  BruteLpm& brute(size_t version, int trie, const TableSet& tables) {
    auto& slot = brute_[{version, trie}];
    if (!slot) slot.reset(new BruteLpm(tables.prefixes[size_t(trie)]));
    return *slot;
  }

  WalkResult walk_image(const Activation& activation, int trie, uint32_t ip) {
    WalkResult result;
    uint32_t entry = activation.tables.l1[size_t(trie)][ip >> 20];
    const std::vector<uint64_t>& memory = *activation.trie;
    uint32_t base = uint32_t(trie) << 19;
    uint32_t type = l1_type(entry);
    if (type == kL1Leaf) return {true, l1_payload(entry) & 0x3FFFF, 0};
    if (type != kL1Node) return result;
    uint32_t pointer = l1_payload(entry);
    int consumed = 12;
    int64_t cover = -1;
    for (int guard = 0; guard < 8; ++guard) {
      uint64_t word = memory[base | pointer];
      ++result.reads;
      if (word_is_leaf(word)) {
        uint32_t code = leaf_code(word);
        if (code) {
          int length = 16 - __builtin_ctz(code);
          uint64_t bits = (uint64_t(ip) << consumed) & 0xFFFFFFFFull;
          uint32_t want = length ? uint32_t(bits >> (32 - length)) : 0;
          if (consumed + length <= 32 && want == (code >> (17 - length))) return {true, leaf_bucket(word), result.reads};
        }
        break;
      }
      if (node_cover(word)) cover = int64_t(node_base(word)) * 2;
      if (consumed >= 32) break;
      uint32_t nibble = uint32_t(((uint64_t(ip) << consumed) & 0xFFFFFFFFull) >> 28);
      uint32_t bitmap = node_bitmap(word);
      if (!((bitmap >> nibble) & 1)) break;
      pointer = (node_base(word) * 2 + 1 +
                 uint32_t(__builtin_popcount(bitmap & ((1u << nibble) - 1)))) & 0x7FFFF;
      consumed += 4;
    }
    if (cover >= 0) {
      ++result.reads;
      return {true, leaf_bucket(memory[base | uint32_t(cover)]), result.reads};
    }
    return result;
  }

  Record& record(uint32_t bucket) { return records_[bucket]; }

  std::map<uint32_t, Record> initial_records_;

  int64_t& total(uint32_t bucket, bool drops) {
    uint32_t key = (bucket << 1) | uint32_t(drops);
    auto found = totals_.find(key);
    if (found != totals_.end()) return found->second;
    auto initial = initial_records_.find(bucket);
    int64_t start = initial == initial_records_.end() ? 0 : (drops ? initial->second.drops : initial->second.hits);
    return totals_[key] = start;
  }

  // Meter log replay
  void replay_meter_log() {
    initial_records_ = records_;
    std::ifstream in;
    if (!open(results_ + "/meter.log", in, "meter")) return;
    std::string line;
    long number = 0;
    int64_t last_cycle = -1;
    std::array<long, 2> next_index = {0, 0};
    std::array<long, 2> offset = {0, 0};

    // refill pacing
    int64_t refill_first_cycle = -1;
    uint64_t refill_count = 0;
    int64_t refill_expected = -1;
    int64_t worst_deviation = 0;
    std::map<uint32_t, int64_t> refill_seen;
    long passes = 0;
    long counts[4] = {0, 0, 0, 0};

    // refills against packet operations in flight
    std::map<uint32_t, int> last_writer;
    long refill_meets = 0, packet_meets = 0;

    // read ahead to know, for every line, the epoch of the next refill or host op
    std::vector<std::string> lines;
    while (std::getline(in, line)) lines.push_back(line);
    std::vector<int> next_active(lines.size() + 1, -1);
    for (size_t i = lines.size(); i-- > 0;) {
      next_active[i] = next_active[i + 1];
      auto words = words_of(lines[i]);
      if (words.size() >= 13 && words[1] != "0" && (words[4] == "0" || words[4] == "1")) next_active[i] = std::stoi(words[4]);
    }

    for (size_t line_index = 0; line_index < lines.size(); ++line_index) {
      while (events_cycle_.size() < events_.size()) events_cycle_.push_back(last_cycle);
      line = lines[line_index];
      ++number;
      auto words = words_of(line);
      if (words.empty()) continue;
      std::string where = "meter.log:" + std::to_string(number);
      uint64_t field[11];
      uint64_t in_flight = 0;
      bool good = words.size() == 13 || words.size() == 14;
      for (int i = 0; good && i < 11; ++i) good = parse_unsigned(words[size_t(i)], 10, field[i]);
      if (good && words.size() == 14) good = parse_unsigned(words[13], 10, in_flight) && in_flight <= 3;
      Record written[2];
      try {
        if (good) {
          written[0] = Record::from_hex(words[11]);
          written[1] = Record::from_hex(words[12]);
        }
      } catch (const std::exception&) {
        good = false;
      }
      if (!good || field[1] > 3 || field[2] > 1 || field[4] > 1) {
        tally_.fail("meter", where + ": cannot parse '" + line + "'");
        continue;
      }
      int64_t cycle = int64_t(field[0]);
      int kind = int(field[1]);
      int port = int(field[2]);
      uint32_t frame_no = uint32_t(field[3]);
      int epoch = int(field[4]);
      bool hit[2] = {field[5] != 0, field[7] != 0};
      uint32_t bucket[2] = {uint32_t(field[6]), uint32_t(field[8])};
      uint32_t charge_len = uint32_t(field[9]);
      bool forward = field[10] != 0;
      ++counts[kind];

      // Count the operations whose SRAM read was older than the in-flight table, where the
      // newer record came from an operation of the other kind
      for (int t = 0; t < 2; ++t) {
        if (!hit[t]) continue;
        auto last = last_writer.find(bucket[t]);
        bool from_table = (in_flight >> t) & 1;
        if (from_table && last != last_writer.end()) {
          if (kind == kOpRefill && last->second == kOpPacket) ++refill_meets;
          if (kind == kOpPacket && last->second == kOpRefill) ++packet_meets;
        }
        if (kind != kOpHostRead) last_writer[bucket[t]] = kind;
      }

      tally_.expect(cycle >= last_cycle, "meter", where + ": cycle goes backwards");
      last_cycle = cycle;
      end_cycle_ = cycle;

      if (kind == kOpRefill && bucket[0] == 0 && core_reset_) core_reset_seen();
      size_t activation_index = 0;
      if (!resolve_epoch(epoch, kind == kOpPacket, next_active[line_index + 1], activation_index)) {
        tally_.fail("meter", where + ": epoch " + std::to_string(epoch) + " matches no table version");
        continue;
      }
      const Activation& activation = activations_[activation_index];

      if (kind == kOpPacket) {
        // Find the frame. After a reset or a clock stop some frames never get a number,
        // so a new lag of the numbers behind the file is accepted when this operation and
        // the next three of its port all match the frames it implies.
        auto& frames = rx_[size_t(port * 2)];
        Expected expected;
        auto index_for = [&](long start, long number) {
          long candidate = start;
          while ((candidate & 0xFFFF) != (number & 0xFFFF)) ++candidate;
          return candidate;
        };
        auto fits = [&](long candidate, const uint64_t* fields) {
          if (candidate >= long(frames.size())) return false;
          Expected guess = expect_frame_quiet(activation, frames[size_t(candidate)].bytes);
          bool same = guess.charge_len == fields[9];
          for (int t = 0; t < 2; ++t)
            same = same && guess.hit[t] == (fields[5 + 2 * t] != 0) &&
                   (fields[5 + 2 * t] == 0 || guess.bucket[t] == fields[6 + 2 * t]);
          return same;
        };
        long base = next_index[size_t(port)];
        long index = index_for(base, long(frame_no) + offset[size_t(port)]);
        if (lossy_ && !fits(index, field)) {
          std::vector<std::array<uint64_t, 11>> upcoming;
          for (size_t ahead = line_index + 1; ahead < lines.size() && upcoming.size() < 3; ++ahead) {
            auto next_words = words_of(lines[ahead]);
            std::array<uint64_t, 11> next_fields{};
            bool parsed = next_words.size() == 13;
            for (int i = 0; parsed && i < 11; ++i) parsed = parse_unsigned(next_words[size_t(i)], 10, next_fields[size_t(i)]);
            if (parsed && next_fields[1] == 0 && next_fields[2] == uint64_t(port)) upcoming.push_back(next_fields);
          }
          for (long step = 1; step <= 2 * kResyncLimit; ++step) {
            long shift = (step % 2) ? (step + 1) / 2 : -(step / 2);
            if (shift < -8) continue;
            long candidate = index_for(base, long(frame_no) + offset[size_t(port)] + shift);
            if (!fits(candidate, field)) continue;
            bool consistent = true;
            long previous = candidate;
            for (const auto& next_fields : upcoming) {
              long later = index_for(previous + 1, long(next_fields[3]) + offset[size_t(port)] + shift);
              if (later >= long(frames.size())) break;
              if (!fits(later, next_fields.data())) {
                consistent = false;
                break;
              }
              previous = later;
            }
            if (!consistent) continue;
            offset[size_t(port)] += shift;
            out_ << "check: " << where << ": port " << port * 2 << " frame numbers now lag the file by "
                 << offset[size_t(port)] << "\n";
            index = candidate;
            break;
          }
        }
        if (index >= long(frames.size())) index = -1;
        if (index < 0) {
          tally_.fail("meter", where + ": frame number " + std::to_string(frame_no) + " of port " +
                                   std::to_string(port * 2) + " is past the end of the stimulus");
          continue;
        }
        expected = expect_frame(activation, frames[size_t(index)].bytes);
        next_index[size_t(port)] = index + 1;
        std::string frame_name = "port " + std::to_string(port * 2) + " frame " + std::to_string(index);
        for (int t = 0; t < 2; ++t) {
          tally_.expect(expected.hit[t] == hit[t] && (!hit[t] || expected.bucket[t] == bucket[t]), "lookup",
                        where + ": " + frame_name + " trie " + std::to_string(t) + " expected " +
                            (expected.hit[t] ? "bucket " + std::to_string(expected.bucket[t]) : "miss") +
                            ", log has " + (hit[t] ? "bucket " + std::to_string(bucket[t]) : "miss"));
        }
        tally_.expect(expected.charge_len == charge_len, "meter",
                      where + ": " + frame_name + " charge length " + std::to_string(charge_len) + ", expected " +
                          std::to_string(expected.charge_len));

        // Run the operation on the model's records. After a core reset the engine may have
        // lost writes that were computed but not yet issued, so the record before the last
        // one is also tried there, and the fallback is noted.
        std::vector<int> slots;
        for (int t = 0; t < 2; ++t)
          if (hit[t]) slots.push_back(t);
        int combinations = core_reset_ ? (1 << slots.size()) : 1;
        bool model_forward = false;
        Record results[2];
        std::vector<uint64_t> new_events;
        for (int combination = 0; combination < combinations; ++combination) {
          Record inputs[2];
          Record* targets[2];
          const Profile* profiles[2];
          uint32_t buckets[2];
          bool usable = true;
          for (size_t k = 0; k < slots.size(); ++k) {
            uint32_t b = bucket[slots[k]];
            if (combination & (1 << k)) {
              auto older = older_.find(b);
              if (older == older_.end()) usable = false;
              else inputs[k] = older->second;
            } else {
              inputs[k] = record(b);
            }
            targets[k] = &inputs[k];
            profiles[k] = &activation.tables.profile_of(b);
            buckets[k] = b;
          }
          if (!usable) continue;
          new_events.clear();
          model_forward = packet_operation(targets, profiles, buckets, int(slots.size()), charge_len, &new_events);
          bool all = model_forward == forward;
          for (size_t k = 0; k < slots.size(); ++k) {
            results[slots[k]] = inputs[k];
            all = all && inputs[k] == written[slots[k]];
          }
          if (all) {
            if (combination) out_ << "check: " << where << ": matches only if a write was lost at the core reset\n";
            break;
          }
        }
        events_.insert(events_.end(), new_events.begin(), new_events.end());
        for (int t = 0; t < 2; ++t) {
          if (!hit[t]) continue;
          ++total(bucket[t], false);
          if (!model_forward) ++total(bucket[t], true);
        }
        tally_.expect(model_forward == forward, "decision",
                      where + ": " + frame_name + " forward " + std::to_string(forward) + ", model says " +
                          std::to_string(model_forward));
        for (int t = 0; t < 2; ++t) {
          if (!hit[t]) {
            tally_.expect(written[t] == Record(), "meter", where + ": record " + std::to_string(t) + " not zero");
            continue;
          }
          tally_.expect(results[t] == written[t], "record",
                        where + ": bucket " + std::to_string(bucket[t]) + " wrote " + describe(written[t]) +
                            ", model " + describe(results[t]));
          store(bucket[t], written[t]);
        }
        decisions_[size_t(port)][index] = forward;
        op_activation_[size_t(port)][index] = activation_index;
        cut_lengths_[size_t(port)][index] = expected.cut_len;
      } else if (kind == kOpRefill) {
        uint32_t target = bucket[0];
        tally_.expect(hit[0] && !hit[1], "refill", where + ": refill should carry its bucket in bucket0");

        // walker order and pacing
        if (refill_expected >= 0 && int64_t(target) != refill_expected) {
          if (core_reset_ && target == 0) {
            out_ << "check: " << where << ": refill walker restarts at bucket 0\n";
            restart_cycles_.push_back(cycle);
            refill_first_cycle = -1;
            refill_seen.clear();
          } else {
            tally_.fail("refill", where + ": bucket " + std::to_string(target) + ", expected " +
                                      std::to_string(refill_expected));
          }
        } else if (refill_expected < 0) {
          tally_.expect(target == 0 || lossy_, "refill", where + ": walker starts at bucket " + std::to_string(target));
        }
        if (refill_first_cycle < 0) {
          refill_first_cycle = cycle;
          refill_count = 0;
        } else {
          int64_t ideal = int64_t(refill_cycle(refill_count)) - int64_t(refill_cycle(0));
          int64_t deviation = (cycle - refill_first_cycle) - ideal;
          worst_deviation = std::max(worst_deviation, deviation < 0 ? -deviation : deviation);
          tally_.expect(deviation <= kPacingJitter && deviation >= -kPacingJitter, "refill",
                        where + ": refill " + std::to_string(refill_count) + " after the first is " +
                            std::to_string(deviation) + " cycles off the 9,000,000/524,288 pacing");
        }
        auto seen = refill_seen.find(target);
        if (seen != refill_seen.end()) {
          int64_t pass = cycle - seen->second;
          ++passes;
          tally_.expect(pass >= 9000000 - kPacingJitter && pass <= 9000000 + kPacingJitter, "refill",
                        where + ": bucket " + std::to_string(target) + " refilled again after " +
                            std::to_string(pass) + " cycles");
        }
        refill_seen[target] = cycle;
        ++refill_count;
        refill_expected = (target + 1) % kBuckets;
        next_refill_ = refill_expected;
        refill_profile_ = activation.tables.profile_of(uint32_t(refill_expected));

        Record model = record(target);
        if (core_reset_ && older_.count(target)) {
          Record plain_now = model, plain_old = older_[target];
          refill_operation(plain_now, activation.tables.profile_of(target), target, false, false, nullptr);
          refill_operation(plain_old, activation.tables.profile_of(target), target, false, false, nullptr);
          if (plain_now != written[0] && plain_old == written[0]) {
            out_ << "check: " << where << ": matches only if a write was lost at the core reset\n";
            model = older_[target];
          }
        }
        const Profile& profile = activation.tables.profile_of(target);
        Record plain = model, drained_hits = model, drained_drops = model, drained_both = model;
        std::vector<uint64_t> none;
        refill_operation(plain, profile, target, false, false, nullptr);
        bool may_hits = model.hits >= (1u << 14);
        bool may_drops = model.drops >= (1u << 14);
        refill_operation(drained_hits, profile, target, may_hits, false, nullptr);
        refill_operation(drained_drops, profile, target, false, may_drops, nullptr);
        refill_operation(drained_both, profile, target, may_hits, may_drops, nullptr);
        bool drain_hits = false, drain_drops = false;
        if (written[0] == plain) {
        } else if (written[0] == drained_both) {
          drain_hits = may_hits;
          drain_drops = may_drops;
        } else if (written[0] == drained_hits) {
          drain_hits = may_hits;
        } else if (written[0] == drained_drops) {
          drain_drops = may_drops;
        }
        if ((may_hits && !drain_hits) || (may_drops && !drain_drops)) refused_cycles_.push_back(cycle);
        refill_operation(model, profile, target, drain_hits, drain_drops, &events_);
        tally_.expect(model == written[0], "record",
                      where + ": refill of bucket " + std::to_string(target) + " wrote " + describe(written[0]) +
                          ", model " + describe(model));
        store(target, written[0]);
      } else if (kind == kOpHostWrite) {
        uint32_t target = bucket[0];
        bool reused = std::find(activation.reuse.begin(), activation.reuse.end(), target) != activation.reuse.end();
        Record model = record(target);
        if (!host_writes_.empty() && host_writes_.front().bucket == target && host_writes_.front().record == written[0]) {
          host_writes_.pop_front();
          total(target, false) = written[0].hits;
          total(target, true) = written[0].drops;
          barriers_[target] = events_.size();
          tally_.pass("host");
        } else if (reused && written[0] == reuse_record(model, activation.tables.profile_of(target))) {
          reuse_records_.insert(events_.size());
          events_.push_back(record_header_event(target));
          events_.push_back(model.word0());
          events_.push_back(model.word1());
          tally_.pass("host");
        } else {
          tally_.fail("host", where + ": host write of bucket " + std::to_string(target) + " with " +
                                  describe(written[0]) + " was not issued by the host script");
        }
        store(target, written[0]);
      } else {
        uint32_t target = bucket[0];
        Record& model = record(target);
        tally_.expect(!host_reads_.empty() && host_reads_.front() == target, "host",
                      where + ": host read of bucket " + std::to_string(target) + " was not issued");
        if (!host_reads_.empty()) host_reads_.pop_front();
        tally_.expect(model == written[0], "host",
                      where + ": host read of bucket " + std::to_string(target) + " returned " +
                          describe(written[0]) + ", model " + describe(model));
        events_.push_back(record_header_event(target));
        events_.push_back(written[0].word0());
        events_.push_back(written[0].word1());
      }
    }
    while (events_cycle_.size() < events_.size()) events_cycle_.push_back(last_cycle);
    tally_.expect(host_writes_.empty(), "host",
                  std::to_string(host_writes_.size()) + " host record writes never reached the meter log");
    tally_.expect(host_reads_.empty(), "host",
                  std::to_string(host_reads_.size()) + " host record reads never reached the meter log");
    out_ << "check: meter.log " << counts[0] << " packet, " << counts[1] << " refill, " << counts[2]
         << " host write, " << counts[3] << " host read operations; refill pacing off by at most "
         << worst_deviation << " cycles; " << passes << " buckets seen twice\n";
    out_ << "check: " << refill_meets << " refills found a packet operation's record still in flight, and "
         << packet_meets << " packet operations a refill's\n";
    if (min_refill_meets_ >= 0)
      tally_.expect(refill_meets >= min_refill_meets_, "refill",
                    std::to_string(refill_meets) + " refills found a packet operation's record in flight, the case asks for " +
                        std::to_string(min_refill_meets_));
  }

  std::map<uint32_t, Record> older_;

  // A reused bucket restarts full with zero counters, and its peak field is kept.
  static Record reuse_record(const Record& old, const Profile& profile) {
    Record fresh = initial_record(profile);
    fresh.peak = old.peak;
    return fresh;
  }

  std::map<uint32_t, int64_t> last_cycle_;
  int64_t end_cycle_ = 0;
  int64_t next_refill_ = -1;
  std::vector<int64_t> restart_cycles_;

  // The last operation on a bucket before a core reset may have lost its computed write,
  // and the walker restarts within about 300 cycles of that operation.
  bool lost_at_reset(uint32_t bucket) const {
    auto when = last_cycle_.find(bucket);
    if (when == last_cycle_.end()) return false;
    for (int64_t restart : restart_cycles_)
      if (when->second < restart && restart - when->second <= 400) return true;
    return false;
  }
  Profile refill_profile_;

  void store(uint32_t bucket, const Record& value) {
    older_[bucket] = record(bucket);
    records_[bucket] = value;
    touched_.insert(bucket);
    last_cycle_[bucket] = end_cycle_;
  }

  Expected expect_frame_quiet(const Activation& activation, const Bytes& bytes) {
    Tally quiet{null_stream(), {}, {}};
    std::swap(quiet.groups, tally_.groups);
    Expected expected = expect_frame(activation, bytes);
    std::swap(quiet.groups, tally_.groups);
    return expected;
  }

  static std::ostream& null_stream() {
    static std::ostringstream sink;
    sink.str("");
    return sink;
  }

  // Transmit logs against the decisions
  struct TxFrame {
    uint64_t time;
    Bytes bytes;
  };

  bool read_tx(int port, std::vector<TxFrame>& frames) {
    std::ifstream in;
    std::string path = results_ + "/tx" + std::to_string(port) + ".log";
    if (!open(path, in, "transmit")) return false;
    std::string line;
    long number = 0;
    bool ended = false;
    while (std::getline(in, line)) {
      ++number;
      auto words = words_of(line);
      if (words.empty()) continue;
      uint64_t value = 0;
      if (words.size() == 2 && words[0] == "END" && parse_unsigned(words[1], 10, value)) {
        tally_.expect(value == frames.size(), "transmit", path + ": END count " + words[1] + ", " +
                                                               std::to_string(frames.size()) + " frames logged");
        ended = true;
        continue;
      }
      TxFrame frame;
      try {
        if (words.size() != 2 || !parse_unsigned(words[0], 10, frame.time)) throw std::runtime_error("fields");
        frame.bytes = from_hex(words[1]);
        frames.push_back(frame);
      } catch (const std::exception&) {
        tally_.fail("transmit", path + ":" + std::to_string(number) + ": cannot parse line");
      }
    }
    tally_.expect(ended, "transmit", path + " has no END line");
    return true;
  }

  bool read_rx_times(int port, std::map<long, uint64_t>& times) {
    std::ifstream in;
    std::string path = results_ + "/rx" + std::to_string(port) + ".log";
    if (!open(path, in, "latency")) return false;
    std::string line;
    while (std::getline(in, line)) {
      auto words = words_of(line);
      if (words.empty()) continue;
      uint64_t index = 0, time = 0;
      if (words.size() != 2 || !parse_unsigned(words[0], 10, index) || !parse_unsigned(words[1], 10, time)) {
        tally_.fail("latency", path + ": cannot parse '" + line + "'");
        continue;
      }
      times[long(index)] = time;
    }
    return true;
  }

  void check_transmit() {
    for (int source = 0; source < 4; ++source) {
      int sink = source ^ 1;
      bool inspected = (source % 2) == 0;
      std::vector<TxFrame> sent;
      std::map<long, uint64_t> rx_times;
      if (!read_tx(sink, sent)) continue;
      if (inspected) read_rx_times(source, rx_times);
      const auto& frames = rx_[size_t(source)];
      auto& decisions = decisions_[size_t(source / 2)];
      std::set<long> seen;
      long last = -1;
      uint64_t worst[2] = {0, 0};
      long broken = 0;

      for (const auto& frame : sent) {
        if (frame.bytes.size() < 12 || frame.bytes[6] != 0x02) {
          if (lossy_ && !fcs_good(frame.bytes)) {
            ++broken;
            continue;
          }
          tally_.fail("transmit", "tx" + std::to_string(sink) + ": frame without a stimulus tag");
          continue;
        }
        int tag_port = frame.bytes[7];
        long index = long((uint32_t(frame.bytes[8]) << 24) | (uint32_t(frame.bytes[9]) << 16) |
                          (uint32_t(frame.bytes[10]) << 8) | frame.bytes[11]);
        std::string name = "tx" + std::to_string(sink) + " frame " + std::to_string(index) + " of port " +
                           std::to_string(tag_port);
        if (tag_port != source || index >= long(frames.size())) {
          tally_.fail("transmit", name + ": not a frame of port " + std::to_string(source));
          continue;
        }
        tally_.expect(index > last, "transmit", name + ": out of order or repeated");
        last = std::max(last, index);
        seen.insert(index);
        const RxFrame& received = frames[size_t(index)];

        // A frame cut or merged by a reset or a clock stop must at least carry a bad FCS.
        auto damaged = [&](const Bytes& expected) {
          if (frame.bytes == expected || !lossy_ || fcs_good(frame.bytes)) return false;
          ++broken;
          return true;
        };

        if (!inspected) {
          Bytes expected = forwarded_frame(received.bytes, 0, received.rx_error);
          if (damaged(expected)) continue;
          tally_.expect(frame.bytes == expected, "transmit", name + ": return frame changed");
          continue;
        }

        // decision and bytes
        auto decision = decisions.find(index);
        Descriptor descriptor = parse_frame(received.bytes, 0);
        Bytes expected = forwarded_frame(received.bytes, descriptor.cut_len, received.rx_error);
        bool forwarded_ok = decision == decisions.end() ? true : decision->second;
        if (decision == decisions.end() && !unlogged_pass(index, source)) forwarded_ok = bypass_allowed_;
        if (!forwarded_ok && !bypass_allowed_) {
          tally_.fail("decision", name + ": sent although the decision was to drop");
          continue;
        }
        bool same = frame.bytes == expected;
        if (!same && bypass_allowed_) same = frame.bytes == forwarded_frame(received.bytes, 0, received.rx_error);
        if (!same && damaged(expected)) continue;
        tally_.expect(same, "transmit",
                      name + ": bytes differ from the expected frame (" + std::to_string(frame.bytes.size()) +
                          " sent, " + std::to_string(expected.size()) + " expected)");

        // latency from first preamble bit in to first preamble bit out
        auto start = rx_times.find(index);
        if (start == rx_times.end()) {
          tally_.fail("latency", name + ": no receive time in rx" + std::to_string(source) + ".log");
          continue;
        }
        uint64_t latency = frame.time > start->second ? frame.time - start->second : 0;
        bool large = received.bytes.size() > 512;
        worst[large] = std::max(worst[large], latency);
        tally_.expect(frame.time > start->second && latency <= kLatencyLimitPs, "latency",
                      name + ": latency " + std::to_string(latency / 1000) + " ns");
      }

      // every frame that should have been sent was sent
      long missing = 0, dropped = 0, unmetered = 0;
      for (long index = 0; index < long(frames.size()); ++index) {
        bool expected_sent = true;
        if (inspected) {
          auto decision = decisions.find(index);
          if (decision != decisions.end()) {
            expected_sent = decision->second;
            if (!expected_sent) ++dropped;
          } else if (!unlogged_pass(index, source)) {
            expected_sent = false;
            ++unmetered;
            if (!lossy_)
              tally_.fail("meter", "port " + std::to_string(source) + " frame " + std::to_string(index) +
                                       " hits a prefix but has no meter operation");
          }
        }
        if (!expected_sent || seen.count(index)) continue;
        ++missing;
        if (!lossy_)
          tally_.fail("transmit", "tx" + std::to_string(sink) + ": frame " + std::to_string(index) + " of port " +
                                      std::to_string(source) + " was never sent");
      }
      out_ << "check: tx" << sink << " " << sent.size() << " frames from rx" << source << ", " << dropped
           << " dropped by decision, " << missing << " missing" << (lossy_ && missing ? " (allowed here)" : "");
      if (unmetered) out_ << ", " << unmetered << " hitting frames without an operation";
      if (broken) out_ << ", " << broken << " damaged with a bad FCS (allowed here)";
      if (inspected)
        out_ << ", worst latency " << worst[0] / 1000 << " ns (short) and " << worst[1] / 1000 << " ns (long)";
      out_ << "\n";
    }
  }

  // A frame of an inspected port with no meter operation is a pass if it hits nothing
  // in one of the table versions that were active between the operations of that port
  // before and after it (the first frames take the version of the next operation).
  // Frames that hit must have an operation.
  bool unlogged_pass(long index, int source) {
    const Bytes& bytes = rx_[size_t(source)][size_t(index)].bytes;
    const auto& ops = op_activation_[size_t(source / 2)];
    size_t first = 0, last = activations_.empty() ? 0 : activations_.size() - 1;
    auto after = ops.upper_bound(index);
    if (after != ops.end()) last = after->second;
    first = after != ops.begin() ? std::prev(after)->second : last;
    if (first > last) std::swap(first, last);
    for (size_t i = first; i <= last && i < activations_.size(); ++i) {
      Expected expected = expect_frame_quiet(activations_[i], bytes);
      if (!expected.hit[0] && !expected.hit[1]) return true;
    }
    return false;
  }

  void check_final_memory() {
    std::ifstream in;
    std::string path = results_ + "/meter_final.hex";
    if (!open(path, in, "final")) return;
    std::string line;
    std::map<uint32_t, uint64_t> words;
    while (std::getline(in, line)) {
      auto fields = words_of(line);
      if (fields.empty()) continue;
      uint64_t address = 0, value = 0;
      if (fields.size() != 2 || !parse_unsigned(fields[0], 16, address) || !parse_unsigned(fields[1], 16, value)) {
        tally_.fail("final", path + ": cannot parse '" + line + "'");
        continue;
      }
      words[uint32_t(address)] = value;
    }
    final_words_ = words;
    // A write of the last few logged operations may still be in flight at the dump.
    long compared = 0, late = 0;
    for (const auto& entry : words) {
      uint32_t bucket = entry.first >> 1;
      auto model = records_.find(bucket);
      Record expected = model == records_.end() ? Record() : model->second;
      uint64_t want = (entry.first & 1) ? expected.word1() : expected.word0();
      ++compared;
      // The few refills after the last logged one may have been written after the log
      // closed, because the dump waits for as many writes as were logged and a core reset
      // loses some.
      if (entry.second != want && next_refill_ >= 0 && int64_t(bucket) >= next_refill_ &&
          int64_t(bucket) < next_refill_ + 4) {
        Record refilled = expected;
        refill_operation(refilled, refill_profile_, bucket, true, true, nullptr);
        if (entry.second == ((entry.first & 1) ? refilled.word1() : refilled.word0())) {
          around_end_.insert(bucket);
          ++late;
          tally_.pass("final");
          continue;
        }
      }
      auto when = last_cycle_.find(bucket);
      if (entry.second != want && when != last_cycle_.end() &&
          (end_cycle_ - when->second <= 64 || lost_at_reset(bucket)) && older_.count(bucket)) {
        const Record& before = older_[bucket];
        if (entry.second == ((entry.first & 1) ? before.word1() : before.word0())) {
          around_end_.insert(bucket);
          ++late;
          tally_.pass("final");
          continue;
        }
      }
      tally_.expect(entry.second == want, "final",
                    "bucket " + std::to_string(bucket) + " word " + std::to_string(entry.first & 1) + " is " +
                        std::to_string(entry.second) + ", model " + std::to_string(want));
    }
    // A bucket whose only logged write was still queued in the engine at a core reset was never written.
    long absent = 0;
    for (uint32_t bucket : touched_) {
      bool recent = end_cycle_ - last_cycle_[bucket] <= 64;
      if (!recent && !lost_at_reset(bucket) && (!words.count(bucket << 1) || !words.count((bucket << 1) | 1))) ++absent;
    }
    tally_.expect(absent == 0, "final", std::to_string(absent) + " buckets written by logged operations are not in " + path);
    out_ << "check: meter_final.hex " << compared << " words compared, " << late
         << " written around the end of the log (the last operation in flight, or the next refill after it)\n";
  }

  void check_events() {
    std::ifstream in;
    std::string path = results_ + "/events.log";
    if (!open(path, in, "events")) return;
    std::string line;
    std::vector<uint64_t> logged;
    while (std::getline(in, line)) {
      auto fields = words_of(line);
      if (fields.empty()) continue;
      uint64_t value = 0;
      if (fields.size() != 1 || !parse_unsigned(fields[0], 16, value) || value >> 36) {
        tally_.fail("events", path + ": cannot parse '" + line + "'");
        continue;
      }
      logged.push_back(value);
    }

    // Logged events must follow the model's order. A record header is followed by the
    // two words of the record, which are not events.
    std::vector<uint8_t> matched(events_.size(), 0);
    size_t cursor = 0;
    uint64_t lost = 0;
    for (size_t position = 0; position < logged.size(); ++position) {
      uint64_t word = logged[position];
      uint32_t type = uint32_t(word >> 32);
      if (type == kEventLost) {
        lost += word & 0xFFFFFFFFu;
        tally_.pass("events");
        continue;
      }
      size_t found = cursor;
      while (found < events_.size() && !same_event(events_[found], word)) found += is_record(events_[found]) ? 3 : 1;
      if (found >= events_.size()) {
        tally_.fail("events", "event " + hex(word) + " is not in the model's sequence after position " +
                                  std::to_string(cursor));
        continue;
      }
      matched[found] = 1;
      cursor = found + 1;
      if (type == kEventRecord) {
        if (found + 2 >= events_.size() || position + 2 >= logged.size()) {
          tally_.fail("events", "record event " + hex(word) + " is cut short");
          continue;
        }
        tally_.expect(logged[position + 1] == events_[found + 1] && logged[position + 2] == events_[found + 2],
                      "events", "record of bucket " + std::to_string(word & 0x7FFFF) + " is " +
                                    hex(logged[position + 1]) + " " + hex(logged[position + 2]) + ", model " +
                                    hex(events_[found + 1]) + " " + hex(events_[found + 2]));
        cursor = found + 3;
        position += 2;
      }
      tally_.pass("events");
    }

    // Every event queued well before the last EVENT_HI read of host.log must have been
    // read or reported lost, and every loss reported must be an event that was not read.
    // The core clock starts within 20 us of time 0, so an op of cycle c was queued before
    // c * 11,111 ps + 20 us. An event lost at the very end may look late by that estimate.
    uint64_t last_read = ~uint64_t(0);
    std::vector<uint64_t> pops;
    std::ifstream host(results_ + "/host.log");
    for (std::string text; std::getline(host, text);) {
      auto fields = words_of(text);
      uint64_t time = 0, address = 0, value = 0;
      if (fields.size() == 4 && fields[1] == "R" && parse_unsigned(fields[0], 10, time) &&
          parse_unsigned(fields[2], 16, address) && address == kRegEventHi) {
        last_read = time;
        if (parse_unsigned(fields[3], 16, value) && (value >> 31)) pops.push_back(time);
      }
    }
    uint64_t missing = 0, late = 0;
    for (size_t i = 0; i < events_.size(); i += is_record(events_[i]) ? 3 : 1) {
      if (matched[i]) continue;
      uint64_t queued = uint64_t(events_cycle_[i]) * 11111 + 20000000;
      if (last_read != ~uint64_t(0) && queued >= last_read)
        ++late;
      else
        ++missing;
    }
    if (core_reset_) {
      // A core reset empties the FIFO and clears the lost count, so only the bound is checked.
      tally_.expect(missing <= lost, "events",
                    std::to_string(missing) + " events queued before the last harvest are missing from events.log, " +
                        std::to_string(lost) + " reported lost");
    } else {
      tally_.expect(missing <= lost && lost <= missing + late, "events",
                    std::to_string(missing) + " events queued before the last harvest are missing from events.log, " +
                        std::to_string(late) + " more were queued around it, and " + std::to_string(lost) +
                        " are reported lost");
    }
    out_ << "check: events.log " << logged.size() << " words, model " << events_.size() << " words, " << lost
         << " reported lost, " << missing << " missing, " << late << " events queued too late for the last harvest\n";

    size_t lost_words = 0;
    for (uint64_t word : logged)
      if ((word >> 32) == kEventLost) ++lost_words;
    check_counters(logged, matched);
    check_refused(pops, lost_words);
  }

  // Rebuild every counter as the host does, from the events read and the final record, and
  // compare it with the model's count. Counts in events that were not read (lost, or queued
  // after the last harvest) are added from the model's events.
  void check_counters(const std::vector<uint64_t>& logged, const std::vector<uint8_t>& matched) {
    if (core_reset_) {
      out_ << "check: full counts not compared, because a core reset may lose writes\n";
      return;
    }
    std::map<uint32_t, int64_t> read, unread;
    auto after_barrier = [&](uint32_t bucket, size_t index) {
      auto barrier = barriers_.find(bucket);
      return barrier == barriers_.end() || index >= barrier->second;
    };
    auto add = [&](std::map<uint32_t, int64_t>& sums, size_t index, uint64_t word, uint64_t word0, uint64_t word1) {
      uint32_t type = uint32_t(word >> 32);
      uint32_t bucket = uint32_t(word) & 0x7FFFF;
      if (!after_barrier(bucket, index)) return;
      if (type == kEventWrap || type == kEventDrain) {
        uint32_t key = (bucket << 1) | uint32_t((word >> 19) & 1);
        sums[key] += type == kEventWrap ? 32768 : 16384;
      } else if (type == kEventRecord && reuse_records_.count(index)) {
        Record old = Record::from_words(word0, word1);
        sums[bucket << 1] += old.hits;
        sums[(bucket << 1) | 1] += old.drops;
      }
    };

    // Walk the log again with the positions that the matching found
    size_t cursor = 0;
    for (size_t position = 0; position < logged.size(); ++position) {
      uint64_t word = logged[position];
      if ((word >> 32) == kEventLost) continue;
      size_t found = cursor;
      while (found < events_.size() && !(matched[found] && same_event(events_[found], word)))
        found += is_record(events_[found]) ? 3 : 1;
      if (found >= events_.size()) continue;
      bool record = (word >> 32) == kEventRecord && position + 2 < logged.size();
      add(read, found, word, record ? logged[position + 1] : 0, record ? logged[position + 2] : 0);
      cursor = found + (is_record(events_[found]) ? 3 : 1);
      if (record) position += 2;
    }
    for (size_t i = 0; i < events_.size(); i += is_record(events_[i]) ? 3 : 1) {
      if (matched[i]) continue;
      bool record = is_record(events_[i]) && i + 2 < events_.size();
      add(unread, i, events_[i], record ? events_[i + 1] : 0, record ? events_[i + 2] : 0);
    }

    std::set<uint32_t> keys;
    for (const auto& entry : totals_) keys.insert(entry.first);
    for (const auto& entry : read) keys.insert(entry.first);
    for (const auto& entry : unread) keys.insert(entry.first);
    for (const auto& entry : initial_records_) {
      keys.insert(entry.first << 1);
      keys.insert((entry.first << 1) | 1);
    }
    long compared = 0, skipped = 0;
    for (uint32_t key : keys) {
      uint32_t bucket = key >> 1;
      bool drops = key & 1;
      int64_t model_count = total(bucket, drops);
      if (around_end_.count(bucket)) {
        ++skipped;
        continue;
      }
      Record final_record;
      auto word0 = final_words_.find(bucket << 1), word1 = final_words_.find((bucket << 1) | 1);
      if (word0 != final_words_.end() && word1 != final_words_.end()) {
        final_record = Record::from_words(word0->second, word1->second);
      } else {
        auto initial = initial_records_.find(bucket);
        if (initial != initial_records_.end()) final_record = initial->second;
      }
      int64_t host_count = read[key] + (drops ? final_record.drops : final_record.hits);
      ++compared;
      tally_.expect(host_count + unread[key] == model_count, "counters",
                    "bucket " + std::to_string(bucket) + (drops ? " drops " : " hits ") + std::to_string(host_count) +
                        " read by the host and " + std::to_string(unread[key]) + " in events not read, model " +
                        std::to_string(model_count));
    }
    int64_t short_total = 0;
    for (const auto& entry : unread) short_total += entry.second;
    out_ << "check: " << compared << " full counts compared, " << short_total
         << " counts in events not read, " << skipped << " counters written around the end of the log not compared\n";
  }

  // A drain may be refused only when the FIFO can have held the drain line. The words that
  // can be in the FIFO at cycle c are at most the model's event words queued up to c (lost ones
  // included) plus the LOST words, less the words popped before c * 11,111 ps, which is the
  // earliest time of cycle c. A refusal below that bound breaks the drain rule.
  void check_refused(const std::vector<uint64_t>& pops, size_t lost_words) {
    if (core_reset_) return;
    long checked = 0;
    size_t queued = 0, popped = 0;
    for (int64_t cycle : refused_cycles_) {
      while (queued < events_cycle_.size() && events_cycle_[queued] <= cycle) ++queued;
      while (popped < pops.size() && pops[popped] < uint64_t(cycle) * 11111) ++popped;
      int64_t most = int64_t(queued) + int64_t(lost_words) - int64_t(popped);
      ++checked;
      tally_.expect(most + 16 >= kDrainLine, "drains",
                    "drain refused at cycle " + std::to_string(cycle) + " with at most " + std::to_string(most) +
                        " words in the event FIFO");
    }
    out_ << "check: " << checked << " refused drains, each with the FIFO possibly at the drain line\n";
  }

  static bool is_record(uint64_t word) { return (word >> 32) == kEventRecord; }

  static bool same_event(uint64_t model, uint64_t logged) {
    if ((model >> 32) == kEventRecord && (logged >> 32) == kEventRecord) return (model & 0x7FFFF) == (logged & 0x7FFFF);
    return model == logged;
  }

  static std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "%09llx", (unsigned long long)value);
    return text;
  }

  // A script line "# refused" says that the next W line is an operation write that the
  // device must refuse, so the replay leaves it out.
  static bool refused_marker(const std::vector<std::string>& words) {
    return words.size() == 2 && words[0] == "#" && words[1] == "refused";
  }

  // Sampler streams and entries
  void check_samples() {
    SamplerInputs inputs;
    for (size_t side = 0; side < 2; ++side) {
      for (const auto& frame : rx_[2 * side]) inputs.frames[side].push_back(frame.bytes);
      inputs.decisions[side] = decisions_[side];
    }
    inputs.lossy = lossy_;
    inputs.bypass = bypass_allowed_;
    check_sampler(stimulus_, results_, inputs,
                  [this](bool good, const std::string& group, const std::string& message) {
                    tally_.expect(good, group, message);
                  },
                  out_);
  }

  void check_summary() {
    std::ifstream in;
    std::string path = results_ + "/summary.txt";
    if (!open(path, in, "testbench")) return;
    std::string line;
    while (std::getline(in, line)) {
      auto fields = words_of(line);
      if (fields.empty()) continue;
      if (fields[0] == "PASS")
        tally_.pass("testbench");
      else if (fields[0] == "FAIL")
        tally_.fail("testbench", line);
      else
        tally_.fail("testbench", path + ": cannot parse '" + line + "'");
    }
  }
};

}  // namespace

int run_check(const std::string& stimulus_dir, const std::string& result_dir, std::ostream& out) {
  Checker checker(stimulus_dir, result_dir, out);
  return checker.run();
}

}  // namespace mastiff
