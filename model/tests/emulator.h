// Ideal device for checker tests

#pragma once

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <array>
#include <sstream>
#include <string>
#include <vector>

#include "compiler.h"
#include "frame.h"
#include "meter.h"
#include "stimulus.h"
#include "tables.h"

namespace mastiff {

// Runs a stimulus folder through a sequential, zero-delay version of the device and
// writes the result files that the testbench would write. Domain resets lose what was
// in flight in a simple way: a receive reset loses the frames that start within 1 us, a
// transmit reset the frames sent within 1 us, and a core reset the decisions made within
// 1 us, the last computed write, the active bank and the walker position. Clock stops
// and PLL failures are not modeled.
class Emulator {
 public:
  Emulator(const std::string& stimulus, const std::string& results) : stimulus_(stimulus), results_(results) {}

  void run() {
    read_frames();
    read_meter_image();
    read_trie_image();
    schedule_host();
    schedule_lost_frames();
    schedule_frames();
    schedule_refills();
    std::stable_sort(timeline_.begin(), timeline_.end(),
                     [](const Step& a, const Step& b) { return a.time_us < b.time_us; });
    for (auto& step : timeline_) step.action();
    write_results();
  }

 private:
  struct Step {
    double time_us;
    std::function<void()> action;
  };
  struct Sent {
    uint64_t time_ps;
    Bytes bytes;
  };

  std::string stimulus_, results_;
  std::vector<Step> timeline_;
  std::array<std::vector<Bytes>, 4> frames_;
  std::array<std::vector<int>, 4> errors_;
  std::array<std::vector<double>, 4> starts_;
  std::array<std::vector<Sent>, 4> sent_;
  std::ostringstream sampler_log_;
  std::array<Bank, 2> banks_{};
  int active_ = 0;
  std::array<TrieImage, 2> tries_;
  uint32_t trie_address_ = 0, trie_low_ = 0, meter_[5] = {0, 0, 0, 0, 0};
  std::vector<uint32_t> reuse_;
  std::vector<std::pair<double, uint32_t>> resets_;
  std::array<std::vector<uint8_t>, 4> lost_;
  std::array<std::vector<uint16_t>, 4> frame_numbers_;
  std::array<std::map<size_t, int>, 4> epochs_;
  std::pair<uint32_t, Record> last_write_[2] = {{~0u, Record()}, {~0u, Record()}};

  bool near_reset(double time, uint32_t mask) const {
    for (const auto& reset : resets_)
      if ((reset.second & mask) && time >= reset.first && time < reset.first + 1.0) return true;
    return false;
  }

  // Frames that start during their port's receive reset never get a frame number.
  void schedule_lost_frames() {
    for (int port = 0; port < 4; ++port) {
      uint16_t number = 0;
      for (double start : starts_[size_t(port)]) {
        bool lost = near_reset(start, 1u << (4 + port));
        lost_[size_t(port)].push_back(lost);
        frame_numbers_[size_t(port)].push_back(number);
        if (!lost) ++number;
      }
    }
  }
  std::map<uint32_t, Record> records_;
  std::vector<uint64_t> fifo_, logged_events_;
  std::ostringstream meter_log_;
  double end_us_ = 0;

  static std::vector<std::string> split(const std::string& line) {
    std::istringstream in(line);
    std::vector<std::string> words;
    for (std::string word; in >> word;) words.push_back(word);
    return words;
  }

  void read_frames() {
    for (int port = 0; port < 4; ++port) {
      std::ifstream in(stimulus_ + "/rx" + std::to_string(port) + ".txt");
      std::string line;
      double time = 0.001;
      while (std::getline(in, line)) {
        auto words = split(line);
        if (words.size() != 3) continue;
        Bytes bytes = from_hex(words[2]);
        time += (std::stod(words[0]) + 0) * 0.008;
        starts_[size_t(port)].push_back(time);
        time += (8 + double(bytes.size())) * 0.008;
        frames_[size_t(port)].push_back(bytes);
        errors_[size_t(port)].push_back(std::stoi(words[1]));
      }
      end_us_ = std::max(end_us_, time + 30);
    }
  }

  void read_image(const std::string& name, const std::function<void(uint64_t, uint64_t)>& store) {
    std::ifstream in(stimulus_ + "/" + name);
    std::string word;
    uint64_t address = 0;
    while (in >> word) {
      if (word[0] == '@')
        address = std::stoull(word.substr(1), nullptr, 16);
      else
        store(address++, std::stoull(word, nullptr, 16));
    }
  }

  void read_meter_image() {
    std::map<uint64_t, uint64_t> words;
    read_image("meter.hex", [&](uint64_t address, uint64_t value) { words[address] = value; });
    for (const auto& entry : words)
      if (!(entry.first & 1)) records_[uint32_t(entry.first >> 1)] = Record::from_words(entry.second, words[entry.first | 1]);
  }

  void read_trie_image() {
    read_image("trie.hex", [&](uint64_t address, uint64_t value) { store_trie(uint32_t(address), value); });
  }

  void store_trie(uint32_t address, uint64_t value) { tries_[(address >> 19) & 1].words[address & 0x7FFFF] = value; }

  uint64_t cycle(double time_us) const { return uint64_t(time_us * 90.0); }

  void log_op(double time_us, int kind, int port, uint32_t frame_no, int epoch, const bool hit[2],
              const uint32_t bucket[2], uint32_t charge_len, bool forward, const Record written[2]) {
    meter_log_ << cycle(time_us) << " " << kind << " " << port << " " << frame_no << " " << epoch << " "
               << hit[0] << " " << bucket[0] << " " << hit[1] << " " << bucket[1] << " " << charge_len << " "
               << forward << " " << written[0].hex() << " " << written[1].hex() << "\n";
  }

  void schedule_host() {
    std::ifstream in(stimulus_ + "/host.txt");
    std::string line;
    double time = 1.0;
    while (std::getline(in, line)) {
      auto words = split(line);
      if (words.empty() || words[0][0] == '#') continue;
      time += host_script_us({line});
      if (words[0] == "WAIT_FRAMES") {
        size_t port = std::stoul(words[1]), count = std::stoul(words[2]);
        if (count > 0 && count <= starts_[port].size()) time = std::max(time, starts_[port][count - 1] + 0.1);
      }
      if (words[0] == "EVENTS")
        timeline_.push_back({time, [this]() {
                               logged_events_.insert(logged_events_.end(), fifo_.begin(), fifo_.end());
                               fifo_.clear();
                             }});
      if (words[0] != "W" && words[0] != "WB") continue;
      uint32_t address = uint32_t(std::stoul(words[1], nullptr, 16));
      size_t first = words[0] == "W" ? 2 : 3;
      for (size_t i = first; i < words.size(); ++i, ++address) {
        uint32_t data = uint32_t(std::stoul(words[i], nullptr, 16));
        if (address == kRegReset) resets_.push_back({time, data});
        timeline_.push_back({time, [this, address, data, time]() { register_write(time, address, data); }});
      }
    }
  }

  void register_write(double time, uint32_t address, uint32_t data) {
    if (apply_table_write(banks_[size_t(1 - active_)], {address, data})) return;
    if (address == kRegTrieAddr) trie_address_ = data & 0xFFFFF;
    if (address == kRegTrieDataLo) trie_low_ = data;
    if (address == kRegTrieDataHi) store_trie(trie_address_++, (uint64_t(data & 15) << 32) | trie_low_);
    if (address >= kRegMeterBucket && address <= kRegMeterW1Hi) meter_[address - kRegMeterBucket] = data;
    if (address == kRegReset && (data & 1)) {
      active_ = 0;
      for (const auto& write : last_write_)
        if (write.first != ~0u) records_[write.first] = write.second;
    }
    // the list holds 16 buckets, and a write to a full list is refused
    if (address == kRegReuse && reuse_.size() < 16) reuse_.push_back(data & 0x7FFFF);
    if (address == kRegCommit && (data & 1)) {
      active_ = 1 - active_;
      for (uint32_t bucket : reuse_) {
        fifo_.push_back(record_header_event(bucket));
        fifo_.push_back(records_[bucket].word0());
        fifo_.push_back(records_[bucket].word1());
        Record fresh = initial_record(banks_[size_t(active_)].profile_of(bucket));
        fresh.peak = records_[bucket].peak;
        meter_[0] = bucket;
        meter_[1] = uint32_t(fresh.word0());
        meter_[2] = uint32_t(fresh.word0() >> 32);
        meter_[3] = uint32_t(fresh.word1());
        meter_[4] = uint32_t(fresh.word1() >> 32);
        host_write(time, meter_);
      }
      reuse_.clear();
    }
    if (address == kRegMeterCmd && data == 1) host_write(time, meter_);
    if (address == kRegMeterCmd && data == 2) {
      uint32_t bucket = meter_[0] & 0x7FFFF;
      const Record& record = records_[bucket];
      fifo_.push_back(record_header_event(bucket));
      fifo_.push_back(record.word0());
      fifo_.push_back(record.word1());
      bool hit[2] = {true, false};
      uint32_t buckets[2] = {bucket, 0};
      Record read[2] = {record, Record()};
      log_op(time, kOpHostRead, 0, 0, active_, hit, buckets, 0, false, read);
    }
  }

  void host_write(double time, const uint32_t meter[5]) {
    uint32_t bucket = meter[0] & 0x7FFFF;
    Record record = Record::from_words((uint64_t(meter[2] & 15) << 32) | meter[1], (uint64_t(meter[4] & 15) << 32) | meter[3]);
    records_[bucket] = record;
    bool hit[2] = {true, false};
    uint32_t buckets[2] = {bucket, 0};
    Record written[2] = {record, Record()};
    log_op(time, kOpHostWrite, 0, 0, active_, hit, buckets, 0, false, written);
  }

  WalkResult walk(int trie, uint32_t ip, int epoch) {
    tries_[size_t(trie)].l1 = banks_[size_t(epoch)].l1[size_t(trie)];
    return tries_[size_t(trie)].walk(ip);
  }

  void schedule_frames() {
    for (int port = 0; port < 4; ++port) {
      for (size_t index = 0; index < frames_[size_t(port)].size(); ++index) {
        double start = starts_[size_t(port)][index];
        if (lost_[size_t(port)][index]) continue;
        if (port % 2) {
          if (near_reset(start + 1.0, 2)) continue;
          timeline_.push_back({start + 1.0, [=]() {
                                 const Bytes& bytes = frames_[size_t(port)][index];
                                 sent_[size_t(port ^ 1)].push_back(
                                     {uint64_t((start + 1.0) * 1e6), forwarded_frame(bytes, 0, errors_[size_t(port)][index] >= 0)});
                               }});
          continue;
        }
        // classify on the header, meter a little later, so that a commit can fall between
        timeline_.push_back({start + 0.3, [=]() { epochs_[size_t(port)][index] = active_; }});
        timeline_.push_back({start + 0.6, [=]() { packet(port, index, start); }});
      }
    }
  }

  void packet(int port, size_t index, double start) {
    const Bytes& bytes = frames_[size_t(port)][index];
    Descriptor descriptor = parse_frame(bytes, frame_numbers_[size_t(port)][index]);
    if (near_reset(start + 0.6, 1)) return;
    int epoch = epochs_[size_t(port)][index];
    const Bank& bank = banks_[size_t(epoch)];
    int rule = classify(bank, descriptor);
    bool hit[2] = {false, false};
    uint32_t bucket[2] = {0, 0};
    if (rule >= 0) {
      const Rule& match = bank.rules[size_t(rule)];
      bool metered[2] = {match.meter_src, match.meter_dst};
      uint32_t address[2] = {descriptor.src_ip, descriptor.dst_ip};
      for (int trie = 0; trie < 2; ++trie) {
        if (!metered[trie]) continue;
        WalkResult result = walk(trie, address[trie], epoch);
        hit[trie] = result.hit;
        bucket[trie] = (uint32_t(trie) << 18) | result.bucket;
      }
    }
    Record* targets[2];
    const Profile* profiles[2];
    uint32_t buckets[2];
    int count = 0;
    if (hit[0] || hit[1]) last_write_[0].first = last_write_[1].first = ~0u;
    for (int t = 0; t < 2; ++t) {
      if (!hit[t]) continue;
      last_write_[count] = {bucket[t], records_[bucket[t]]};
      targets[count] = &records_[bucket[t]];
      profiles[count] = &bank.profile_of(bucket[t]);
      buckets[count] = bucket[t];
      ++count;
    }
    bool forward = packet_operation(targets, profiles, buckets, count, descriptor.charge_len, &fifo_);
    Record written[2];
    for (int t = 0; t < 2; ++t)
      if (hit[t]) written[t] = records_[bucket[t]];
    if (count) log_op(start + 0.6, kOpPacket, port / 2, descriptor.frame_no, epoch, hit, bucket, descriptor.charge_len, forward, written);
    if (count && !forward) offer_sample(port, bytes, start + 1.0);
    if (forward && !near_reset(start + 1.0, 2))
      sent_[size_t(port ^ 1)].push_back(
          {uint64_t((start + 1.0) * 1e6), forwarded_frame(bytes, descriptor.cut_len, errors_[size_t(port)][index] >= 0)});
  }

  // A dropped frame's first 64 bytes go to the sampler a byte per 8 ns transmit cycle
  void offer_sample(int port, const Bytes& bytes, double time_us) {
    size_t length = std::min(bytes.size(), size_t(64));
    int64_t cycle = int64_t(time_us * 125.0);
    sampler_log_ << "drop " << port << " 0 0 " << cycle * 8000 << " " << cycle << " " << cycle + int64_t(length) - 1
                 << " " << length << " " << to_hex(Bytes(bytes.begin(), bytes.begin() + long(length))) << "\n";
  }

  void schedule_refills() {
    std::vector<double> starts = {0.0};
    for (const auto& reset : resets_)
      if (reset.second & 1) starts.push_back(reset.first + 1.0);
    starts.push_back(end_us_);
    for (size_t run = 0; run + 1 < starts.size(); ++run) {
      for (uint64_t k = 0;; ++k) {
        double time = starts[run] + double(refill_cycle(k)) / 90.0 + 0.0001;
        if (time > starts[run + 1]) break;
        timeline_.push_back({time, [=]() { refill(time, uint32_t(k % uint64_t(kBuckets))); }});
      }
    }
  }

  void refill(double time, uint32_t bucket) {
    Record& record = records_[bucket];
    const Profile& profile = banks_[size_t(active_)].profile_of(bucket);
    bool drain_hits = record.hits >= (1u << 14), drain_drops = record.drops >= (1u << 14);
    refill_operation(record, profile, bucket, drain_hits, drain_drops, &fifo_);
    bool hit[2] = {true, false};
    uint32_t buckets[2] = {bucket, 0};
    Record written[2] = {record, Record()};
    log_op(time, kOpRefill, 0, 0, active_, hit, buckets, 0, false, written);
  }

  void write_results() {
    auto open = [&](const std::string& name) { return std::ofstream(results_ + "/" + name); };
    open("meter.log") << meter_log_.str();
    for (int port = 0; port < 4; ++port) {
      std::ofstream rx = open("rx" + std::to_string(port) + ".log");
      for (size_t i = 0; i < starts_[size_t(port)].size(); ++i) rx << i << " " << uint64_t(starts_[size_t(port)][i] * 1e6) << "\n";
      std::ofstream tx = open("tx" + std::to_string(port) + ".log");
      for (const auto& frame : sent_[size_t(port)]) tx << frame.time_ps << " " << to_hex(frame.bytes) << "\n";
      tx << "END " << sent_[size_t(port)].size() << "\n";
    }
    std::ofstream events = open("events.log");
    char text[40];
    for (uint64_t word : logged_events_) {
      std::snprintf(text, sizeof text, "%09llx\n", (unsigned long long)word);
      events << text;
    }
    std::ofstream final_image = open("meter_final.hex");
    for (const auto& entry : records_) {
      std::snprintf(text, sizeof text, "%05x %09llx\n%05x %09llx\n", entry.first << 1,
                    (unsigned long long)entry.second.word0(), (entry.first << 1) | 1,
                    (unsigned long long)entry.second.word1());
      final_image << text;
    }
    open("sampler.log") << "release 0 0\n" << sampler_log_.str() << "clock " << int64_t(end_us_ * 125.0) << " "
                        << int64_t(end_us_ * 125.0) * 8000 << "\n";
    open("host.log");
    open("summary.txt") << "PASS emulated device\n";
  }
};

}  // namespace mastiff
