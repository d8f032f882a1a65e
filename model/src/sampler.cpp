// Dropped-header sampler

#include "sampler.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <limits>
#include <sstream>
#include <stdexcept>

namespace mastiff {

namespace {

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

std::vector<std::string> words_of(const std::string& line) {
  std::vector<std::string> words;
  std::istringstream in(line);
  for (std::string word; in >> word;) words.push_back(word);
  return words;
}

bool parse_number(const std::string& text, int base, int64_t& value) {
  if (text.empty()) return false;
  try {
    size_t used = 0;
    value = int64_t(std::stoll(text, &used, base));
    return used == text.size();
  } catch (const std::exception&) {
    return false;
  }
}

// Host model timing: 50 MHz SCLK, 6 command and address cycles, 8 dummy cycles, 8 cycles a
// word, then half a period and the 20 ns chip select high time before the read is logged.
constexpr int64_t kSclkPs = 20000;
constexpr int64_t kLogDelayPs = kSclkPs / 2 + 20000;

// Margins, from the sampler's interface: an entry is visible 200 ns after its last byte, POP
// and enable changes act on samples 150 ns and 100 ns after the write.
constexpr int64_t kVisiblePs = 200000;
constexpr int64_t kPopPs = 150000;
constexpr int64_t kEnablePs = 100000;
constexpr int64_t kCrossingPs = 100000;
constexpr int64_t kClearPs = 12000000;

struct Offer {
  int port = 0;
  int reason = 0;
  bool cut = false;
  int64_t first_ps = 0;
  int64_t first_cycle = 0;
  int64_t last_cycle = 0;
  int64_t last_ps = 0;
  int count = 0;
  Bytes data;
  long index = -1;
};

struct Write {
  int64_t ps = 0;
  int64_t cycle = 0;
  uint32_t offset = 0;
  uint32_t data = 0;
};

struct Read {
  int64_t start_ps = 0;  // the transaction's first SCLK edge
  int64_t log_ps = 0;
  uint32_t address = 0;
  uint32_t data = 0;
  int64_t fetch_first = 0;  // window in which the register file took the value
  int64_t fetch_last = 0;
};

// The INFO, STAMP and DATA reads of one head entry
struct Group {
  const Read* info = nullptr;
  const Read* stamp = nullptr;
  std::map<int, const Read*> data;
  size_t pops_before = 0;
};

// A stretch with one FIFO: from a reset release or a CLEAR to the next reset or CLEAR
struct Segment {
  int64_t start_ps = 0;
  int64_t end_ps = std::numeric_limits<int64_t>::max();
  bool after_reset = true;
  int64_t release_cycle = 0;
  int64_t release_ps = 0;
  int epoch = 0;
};

enum Fate { kIgnored, kKept, kLostMust, kLostFree, kFreeIgnored };

uint32_t info_word(const Offer& offer) {
  return (1u << 31) | (uint32_t(offer.port) << 10) | (uint32_t(offer.reason) << 8) | (uint32_t(offer.cut) << 7) |
         uint32_t(offer.data.size() & 0x7F);
}

uint32_t data_word(const Offer& offer, int word) {
  uint32_t value = 0;
  for (int k = 0; k < 4; ++k) {
    size_t position = size_t(4 * word + k);
    value = (value << 8) | (position < offer.data.size() ? offer.data[position] : 0);
  }
  return value;
}

std::string describe(const Offer& offer) {
  return "port " + std::to_string(offer.port) + (offer.index >= 0 ? " frame " + std::to_string(offer.index) : "") +
         " (first byte at " + std::to_string(offer.first_ps / 1000) + " ns)";
}

class SamplerCheck {
 public:
  SamplerCheck(const std::string& stimulus, const std::string& results, const SamplerInputs& inputs,
               const SamplerExpect& expect, std::ostream& out)
      : stimulus_(stimulus), results_(results), inputs_(inputs), expect_(expect), out_(out) {}

  void run() {
    if (!read_log()) return;
    check_streams();
    read_host();
    build_segments();
    for (size_t i = 0; i < segments_.size(); ++i) check_segment(i);
    check_other_reads();
    check_first_cycle();
  }

 private:
  std::string stimulus_, results_;
  const SamplerInputs& inputs_;
  const SamplerExpect& expect_;
  std::ostream& out_;

  std::vector<Offer> offers_;
  std::vector<std::pair<int64_t, int64_t>> resets_;    // ps and cycle of each reset start
  std::vector<std::pair<int64_t, int64_t>> releases_;  // ps and cycle of each release
  std::vector<Write> writes_;
  std::vector<Read> reads_;
  std::vector<Segment> segments_;
  std::vector<uint8_t> read_checked_;
  double period_ps_ = 8000.0;
  int64_t clock_cycles_ = 0;
  std::array<std::pair<int64_t, int64_t>, 2> counted_{};  // meter drops and lost decisions per port
  bool counted_seen_ = false;
  int64_t clock_ps_ = 0;

  void fail(const std::string& group, const std::string& message) { expect_(false, group, message); }
  void pass(const std::string& group) { expect_(true, group, ""); }

  bool read_log() {
    std::string path = results_ + "/sampler.log";
    std::ifstream in(path);
    if (!in) {
      fail("sampler", "missing file " + path);
      return false;
    }
    bool clock_seen = false;
    std::string line;
    long number = 0;
    while (std::getline(in, line)) {
      ++number;
      auto words = words_of(line);
      if (words.empty()) continue;
      std::vector<int64_t> field(words.size(), 0);
      bool good = true;
      size_t numeric = words[0] == "drop" ? 8 : words.size();
      for (size_t i = 1; i < numeric && good; ++i) good = parse_number(words[i], 10, field[i]);
      if (good && words[0] == "drop" && words.size() == 9) {
        Offer offer;
        offer.port = int(field[1]);
        offer.reason = int(field[2]);
        offer.cut = field[3] != 0;
        offer.first_ps = field[4];
        offer.first_cycle = field[5];
        offer.last_cycle = field[6];
        offer.count = int(field[7]);
        try {
          offer.data = from_hex(words[8]);
        } catch (const std::exception&) {
          good = false;
        }
        offers_.push_back(offer);
      } else if (good && words[0] == "reset" && words.size() == 3) {
        resets_.push_back({field[1], field[2]});
      } else if (good && words[0] == "release" && words.size() == 3) {
        releases_.push_back({field[1], field[2]});
      } else if (good && words[0] == "write" && words.size() == 5) {
        writes_.push_back({field[1], field[2], uint32_t(field[3]), uint32_t(field[4])});
      } else if (good && words[0] == "counted" && words.size() == 4 && (field[1] == 0 || field[1] == 2)) {
        counted_[size_t(field[1] / 2)] = {field[2], field[3]};
        counted_seen_ = true;
      } else if (good && words[0] == "clock" && words.size() == 3 && field[1] > 0) {
        clock_cycles_ = field[1];
        clock_ps_ = field[2];
        clock_seen = true;
      } else {
        good = false;
      }
      if (!good) fail("sampler", path + ":" + std::to_string(number) + ": cannot parse '" + line + "'");
    }
    if (!clock_seen) {
      fail("sampler", path + " has no clock line, the run did not end cleanly");
      return false;
    }
    // The transmit clock starts when its PLL locks, so take the period from the first release on.
    if (!releases_.empty() && clock_cycles_ > releases_.front().second)
      period_ps_ = double(clock_ps_ - releases_.front().first) / double(clock_cycles_ - releases_.front().second);
    for (auto& offer : offers_) offer.last_ps = offer.first_ps + int64_t(double(offer.last_cycle - offer.first_cycle) * period_ps_);
    return true;
  }

  // The drop streams against the model's frames and decisions
  void check_streams() {
    std::array<long, 2> last_index = {-1, -1};
    std::array<std::map<long, int>, 2> sampled;
    std::array<long, 3> reasons = {0, 0, 0};
    long unidentified = 0;
    for (auto& offer : offers_) {
      if (offer.port != 0 && offer.port != 2) {
        fail("sample_stream", "drop stream of port " + std::to_string(offer.port));
        continue;
      }
      size_t side = size_t(offer.port / 2);
      if (offer.reason >= 0 && offer.reason < 3) ++reasons[size_t(offer.reason)];
      if (offer.count < 1 || offer.count > kSampleBytes) {
        fail("sample_stream", describe(offer) + ": " + std::to_string(offer.count) + " bytes in one sample");
        continue;
      }
      const Bytes& data = offer.data;
      if (data.size() >= 12 && data[6] == 0x02 && data[7] == offer.port)
        offer.index = long((uint32_t(data[8]) << 24) | (uint32_t(data[9]) << 16) | (uint32_t(data[10]) << 8) | data[11]);
      const auto& frames = inputs_.frames[side];
      if (offer.index < 0 || offer.index >= long(frames.size())) {
        // A sample cut by a receive reset may be too short to carry its tag.
        if (inputs_.lossy && (offer.cut || offer.reason == kDropOverrun) && data.size() < 12) {
          ++unidentified;
          pass("sample_stream");
        } else {
          fail("sample_stream", describe(offer) + ": the bytes carry no tag of a frame of this port");
        }
        continue;
      }
      const Bytes& frame = frames[size_t(offer.index)];
      size_t expected_length = std::min(frame.size(), size_t(kSampleBytes));
      bool prefix = data.size() <= frame.size() && std::equal(data.begin(), data.end(), frame.begin());
      bool whole = prefix && data.size() == expected_length;
      expect_(offer.index > last_index[side], "sample_stream", describe(offer) + ": out of order or repeated");
      last_index[side] = std::max(last_index[side], offer.index);
      ++sampled[side][offer.index];

      auto decision = inputs_.decisions[side].find(offer.index);
      switch (offer.reason) {
        case kDropMeter:
          expect_(decision != inputs_.decisions[side].end() && !decision->second, "sample_stream",
                  describe(offer) + ": sampled as a meter drop, but the model " +
                      (decision == inputs_.decisions[side].end() ? "has no meter operation for it" : "forwards it"));
          break;
        case kDropTimeout:
        case kDropOverrun:
          expect_(inputs_.lossy, "sample_stream",
                  describe(offer) + ": reason " + std::to_string(offer.reason) +
                      " in a run without a reset or clock stop, where every frame is decided in time and the hold "
                      "buffer never fills");
          break;
        default:
          fail("sample_stream", describe(offer) + ": reason code " + std::to_string(offer.reason));
      }
      if (offer.cut || offer.reason == kDropOverrun) {
        expect_(inputs_.lossy || offer.reason == kDropOverrun, "sample_stream",
                describe(offer) + ": CUT set in a run without a receive reset");
        expect_(prefix, "sample_stream", describe(offer) + ": bytes are not the start of the frame");
      } else {
        expect_(whole, "sample_stream",
                describe(offer) + ": " + std::to_string(data.size()) + " bytes differ from the first " +
                    std::to_string(expected_length) + " bytes of the frame");
      }
    }

    // Every meter drop that the forwarder counts is offered whole, and time-outs are a part of its
    // lost decisions
    if (counted_seen_) {
      for (size_t side = 0; side < 2; ++side) {
        int64_t meter = 0, lost = 0;
        for (const auto& offer : offers_) {
          if (offer.port != int(2 * side)) continue;
          if (offer.reason == kDropMeter) ++meter;
          if (offer.reason == kDropTimeout) ++lost;
        }
        // a transmit reset abandons the sample being handed over
        expect_(meter == counted_[side].first || (inputs_.lossy && meter < counted_[side].first), "sample_stream",
                "port " + std::to_string(2 * side) + ": " + std::to_string(meter) + " meter-drop samples, the forwarder counted " +
                    std::to_string(counted_[side].first) + " meter drops");
        expect_(lost <= counted_[side].second && (inputs_.lossy || counted_[side].second == 0), "sample_stream",
                "port " + std::to_string(2 * side) + ": " + std::to_string(lost) + " time-out samples, the forwarder counted " +
                    std::to_string(counted_[side].second) + " lost decisions");
        out_ << "check: port " << 2 * side << " forwarder counted " << counted_[side].first << " meter drops and "
             << counted_[side].second << " lost decisions, " << lost << " time-out samples\n";
      }
    }

    // Every frame that the model drops is offered once
    long missing = 0, dropped = 0;
    for (size_t side = 0; side < 2; ++side) {
      for (const auto& decision : inputs_.decisions[side]) {
        if (decision.second) continue;
        ++dropped;
        auto found = sampled[side].find(decision.first);
        if (found == sampled[side].end()) {
          ++missing;
          // A box in bypass passes the frames that the model drops, and samples none of them.
          if (!inputs_.lossy && !inputs_.bypass)
            fail("sample_stream", "port " + std::to_string(2 * side) + " frame " + std::to_string(decision.first) +
                                      " is dropped by the model but never offered to the sampler");
        } else {
          pass("sample_stream");
        }
      }
    }
    out_ << "check: sampler.log " << offers_.size() << " samples offered (" << reasons[0] << " meter, " << reasons[1]
         << " time-out, " << reasons[2] << " overrun), " << dropped
         << " frames dropped by the model, " << missing << " of them not offered"
         << ((inputs_.lossy || inputs_.bypass) && missing ? " (allowed here)" : "")
         << (unidentified ? ", " + std::to_string(unidentified) + " cut samples too short to identify" : "") << "\n";
  }

  void read_host() {
    std::ifstream in(results_ + "/host.log");
    if (!in) {
      fail("sampler", "missing file " + results_ + "/host.log");
      return;
    }
    std::vector<Read> all;
    std::string line;
    while (std::getline(in, line)) {
      auto words = words_of(line);
      int64_t time = 0, address = 0, data = 0;
      if (words.size() != 4 || words[1] != "R" || !parse_number(words[0], 10, time) ||
          !parse_number(words[2], 16, address) || !parse_number(words[3], 16, data)) {
        fail("sampler", "host.log: cannot parse '" + line + "'");
        continue;
      }
      Read read;
      read.log_ps = time;
      read.address = uint32_t(address);
      read.data = uint32_t(data);
      all.push_back(read);
    }

    // Find each transaction, then the window of each word's fetch
    for (size_t first = 0; first < all.size();) {
      size_t last = first;
      while (last + 1 < all.size() && all[last + 1].log_ps == all[first].log_ps &&
             all[last + 1].address == all[last].address + 1)
        ++last;
      int64_t words = int64_t(last - first + 1);
      int64_t start = all[first].log_ps - kLogDelayPs - (14 + 8 * words) * kSclkPs;
      for (size_t i = first; i <= last; ++i) {
        Read read = all[i];
        int64_t k = int64_t(i - first);
        read.start_ps = start;
        read.fetch_first = start + 5 * kSclkPs + (k ? (6 + 8 * k) * kSclkPs : 0);
        read.fetch_last = start + 14 * kSclkPs + 8 * k * kSclkPs;
        if (read.address >= kRegSampleControl && read.address <= kSampleWindowEnd) reads_.push_back(read);
      }
      first = last + 1;
    }
    read_checked_.assign(reads_.size(), 0);
  }

  void build_segments() {
    for (size_t i = 0; i < releases_.size(); ++i) {
      Segment segment;
      segment.start_ps = releases_[i].first;
      segment.release_ps = releases_[i].first;
      segment.release_cycle = releases_[i].second;
      segment.epoch = int(i);
      for (const auto& reset : resets_)
        if (reset.first > segment.start_ps) {
          segment.end_ps = reset.first;
          break;
        }
      // a CLEAR starts a new FIFO within the same time base
      int64_t end = segment.end_ps;
      for (const auto& write : writes_) {
        if (write.offset != (kRegSampleControl & 0x1F) || !(write.data & 2)) continue;
        if (write.ps <= segment.start_ps || write.ps >= end) continue;
        segment.end_ps = write.ps;
        segments_.push_back(segment);
        segment.start_ps = write.ps;
        segment.after_reset = false;
        segment.end_ps = end;
      }
      segments_.push_back(segment);
    }
    expect_(!releases_.empty(), "sampler", "the sampler never left reset");
  }

  // Enable at a time, and whether a write changed it within the window before
  bool enabled(const Segment& segment, int64_t ps, bool& free) const {
    int64_t epoch_start = segment.release_ps;
    bool enable = true;
    free = false;
    for (const auto& write : writes_) {
      if (write.offset != (kRegSampleControl & 0x1F) || write.ps <= epoch_start) continue;
      if (write.ps > ps + 10000) break;
      bool next = write.data & 1;
      if (next != enable && ps - write.ps < kEnablePs + 10000) free = true;
      enable = next;
    }
    return enable;
  }

  bool matches(const Group& group, const Offer& offer, const Segment& segment, int64_t& stamp_offset) const {
    if (group.info->data != info_word(offer)) return false;
    if (group.stamp) {
      int64_t offset = offer.first_cycle - segment.release_cycle - int64_t(group.stamp->data);
      if (stamp_offset == std::numeric_limits<int64_t>::min()) {
        if (offset < 2 || offset > 3) return false;
      } else if (offset != stamp_offset) {
        return false;
      }
    }
    for (const auto& word : group.data)
      if (word.second->data != data_word(offer, word.first)) return false;
    return true;
  }

  std::string mismatch(const Group& group, const Offer& offer, const Segment& segment, int64_t stamp_offset) const {
    std::ostringstream text;
    text << describe(offer) << ":";
    if (group.info->data != info_word(offer))
      text << " INFO read " << hex32(group.info->data) << ", model " << hex32(info_word(offer)) << ";";
    if (group.stamp) {
      int64_t expected = offer.first_cycle - segment.release_cycle -
                         (stamp_offset == std::numeric_limits<int64_t>::min() ? 0 : stamp_offset);
      if (stamp_offset == std::numeric_limits<int64_t>::min())
        text << " STAMP " << group.stamp->data << " for a first byte " << expected << " cycles after the release;";
      else if (int64_t(group.stamp->data) != expected)
        text << " STAMP read " << group.stamp->data << ", model " << expected << ";";
    }
    int shown = 0;
    for (const auto& word : group.data)
      if (word.second->data != data_word(offer, word.first) && shown++ < 3)
        text << " DATA" << word.first << " read " << hex32(word.second->data) << ", model "
             << hex32(data_word(offer, word.first)) << ";";
    return text.str();
  }

  void check_segment(size_t index) {
    const Segment& segment = segments_[index];
    std::string name = "sampler epoch " + std::to_string(segment.epoch) +
                       (segment.after_reset ? "" : " after a CLEAR at " + std::to_string(segment.start_ps / 1000) + " ns");

    // Offers of the segment in sampler order: first byte, then port 0 ahead of port 2
    std::vector<const Offer*> order;
    for (const auto& offer : offers_) {
      int64_t from = segment.after_reset ? segment.start_ps - 10 * int64_t(period_ps_)
                                         : segment.start_ps - (kSampleBytes + 10) * int64_t(period_ps_) - kVisiblePs;
      if (offer.first_ps >= from && offer.first_ps < segment.end_ps) order.push_back(&offer);
    }
    std::stable_sort(order.begin(), order.end(), [](const Offer* a, const Offer* b) {
      return a->first_cycle != b->first_cycle ? a->first_cycle < b->first_cycle : a->port < b->port;
    });

    // Pops and entry reads of the segment. Entries are read only once the traffic of the
    // segment has ended, because the checker does not model pops while samples arrive.
    std::vector<int64_t> pops;
    for (const auto& write : writes_)
      if (write.offset == (kRegSamplePop & 0x1F) && write.ps > segment.start_ps && write.ps < segment.end_ps)
        pops.push_back(write.ps);
    int64_t quiet = order.empty() ? segment.start_ps : order.back()->last_ps + kVisiblePs;
    std::vector<Group> groups;
    for (size_t r = 0; r < reads_.size(); ++r) {
      const Read& read = reads_[r];
      if (read.fetch_first < segment.start_ps || read.fetch_last >= segment.end_ps) continue;
      bool entry_read = read.address == kRegSampleInfo || read.address == kRegSampleStamp ||
                        (read.address >= kRegSampleData && read.address <= kSampleWindowEnd);
      if (!entry_read) continue;
      read_checked_[r] = 1;
      if (read.fetch_first < quiet) {
        fail("sampler", name + ": entry read of " + hex16(read.address) + " at " + std::to_string(read.log_ps / 1000) +
                            " ns while samples still arrive, which the check does not model");
        continue;
      }
      size_t pops_before = size_t(std::count_if(pops.begin(), pops.end(), [&](int64_t p) { return p < read.fetch_first; }));
      if (read.address == kRegSampleInfo || groups.empty() || groups.back().pops_before != pops_before) {
        if (read.address != kRegSampleInfo) {
          fail("sampler", name + ": read of " + hex16(read.address) + " without an INFO read of the same head");
          continue;
        }
        groups.push_back(Group());
        groups.back().info = &read;
        groups.back().pops_before = pops_before;
      } else if (read.address == kRegSampleStamp) {
        groups.back().stamp = &read;
      } else {
        groups.back().data[int(read.address - kRegSampleData)] = &read;
      }
    }
    for (int64_t pop : pops)
      if (pop < quiet)
        fail("sampler", name + ": POP at " + std::to_string(pop / 1000) +
                            " ns while samples still arrive, which the check does not model");

    // Walk the offers. A sample near a reset release or an enable change may go either way,
    // and the entry reads decide.
    std::map<size_t, std::vector<const Group*>> at_position;
    for (const auto& group : groups) at_position[group.pops_before].push_back(&group);
    std::vector<const Offer*> kept;
    std::vector<std::pair<const Offer*, Fate>> fates;
    int64_t stamp_offset = std::numeric_limits<int64_t>::min();
    long lost_must = 0, lost_free = 0, free_count = 0, compared_entries = 0, compared_bytes = 0;
    for (const Offer* offer : order) {
      bool free = false;
      bool ignore = false;
      if (segment.after_reset) {
        if (offer->first_cycle < segment.release_cycle - 1) ignore = true;
        else if (offer->first_cycle <= segment.release_cycle + 4) free = true;
      } else {
        if (offer->first_ps < segment.start_ps - kCrossingPs) {
          // written before the CLEAR: removed if it was visible, kept if still being written
          free = offer->last_ps + kVisiblePs + kCrossingPs >= segment.start_ps;
          ignore = !free;
        } else if (offer->first_ps < segment.start_ps + kClearPs) {
          // the cleared slots come free one per core cycle
          free = true;
        }
      }
      bool enable_free = false;
      bool enable = enabled(segment, offer->first_ps, enable_free);
      if (!ignore && !enable && !enable_free) ignore = true;
      free = free || enable_free;
      if (ignore) {
        fates.push_back({offer, kIgnored});
        continue;
      }
      bool full = kept.size() >= size_t(kSampleSlots);
      auto groups_here = at_position.find(kept.size());
      if (!full && groups_here != at_position.end()) {
        bool all = true;
        for (const Group* group : groups_here->second) all = all && matches(*group, *offer, segment, stamp_offset);
        if (all && stamp_offset == std::numeric_limits<int64_t>::min())
          for (const Group* group : groups_here->second)
            if (group->stamp) stamp_offset = offer->first_cycle - segment.release_cycle - int64_t(group->stamp->data);
        if (!all && !free) {
          for (const Group* group : groups_here->second)
            expect_(matches(*group, *offer, segment, stamp_offset), "sampler",
                    name + ": entry " + std::to_string(kept.size()) + " " + mismatch(*group, *offer, segment, stamp_offset));
        }
        if (all || !free) {
          for (const Group* group : groups_here->second) {
            ++compared_entries;
            compared_bytes += long(group->data.size()) * 4;
            if (all) pass("sampler");
          }
          kept.push_back(offer);
          fates.push_back({offer, kKept});
          if (free) ++free_count;
          continue;
        }
        ++free_count;
        fates.push_back({offer, kLostFree});
        ++lost_free;
        continue;
      }
      if (!full) {
        // no read of this position: a free sample is taken as kept, the likely outcome
        if (free) ++free_count;
        kept.push_back(offer);
        fates.push_back({offer, kKept});
        continue;
      }
      if (free) {
        ++free_count;
        ++lost_free;
        fates.push_back({offer, kLostFree});
      } else {
        ++lost_must;
        fates.push_back({offer, kLostMust});
      }
    }

    // Reads past the last entry see an empty FIFO
    long empty_reads = 0;
    for (const auto& group : groups) {
      if (group.pops_before < kept.size()) continue;
      ++empty_reads;
      bool zero = group.info->data == 0 && (!group.stamp || group.stamp->data == 0);
      for (const auto& word : group.data) zero = zero && word.second->data == 0;
      expect_(zero, "sampler",
              name + ": read of an empty FIFO after " + std::to_string(group.pops_before) + " pops returned INFO " +
                  hex32(group.info->data) + (group.stamp ? ", STAMP " + hex32(group.stamp->data) : "") +
                  " or non-zero data");
    }

    // COUNT, LOST and TIME reads of the segment, against bounds from the sample times
    long status_reads = 0;
    for (size_t r = 0; r < reads_.size(); ++r) {
      const Read& read = reads_[r];
      if (read_checked_[r] || read.fetch_first < segment.start_ps || read.fetch_last >= segment.end_ps) continue;
      if (segment.after_reset && read.fetch_first < segment.release_ps + kVisiblePs) continue;
      std::string where = name + ": " + hex16(read.address) + " read at " + std::to_string(read.log_ps / 1000) + " ns";
      size_t pops_early = size_t(std::count_if(pops.begin(), pops.end(), [&](int64_t p) { return p < read.fetch_first - kPopPs; }));
      size_t pops_late = size_t(std::count_if(pops.begin(), pops.end(), [&](int64_t p) { return p <= read.fetch_last; }));
      if (read.address == kRegSampleCount) {
        long low = 0, high = 0;
        for (const auto& fate : fates) {
          if (fate.second != kKept) continue;
          if (fate.first->last_ps + kVisiblePs + kCrossingPs < read.fetch_first) ++low;
          if (fate.first->first_ps <= read.fetch_last) ++high;
        }
        low = std::max(0L, low - long(pops_late));
        high = std::max(0L, high - long(std::min(pops_early, kept.size())));
        expect_(read.data >= uint32_t(low) && read.data <= uint32_t(high), "sampler",
                where + ": COUNT " + std::to_string(read.data) + ", model " + std::to_string(low) + " to " +
                    std::to_string(high));
      } else if (read.address == kRegSampleLost) {
        long low = 0, high = 0;
        for (const auto& fate : fates) {
          if (fate.second != kLostMust && fate.second != kLostFree) continue;
          if (fate.second == kLostMust && fate.first->first_ps + kCrossingPs < read.fetch_first) ++low;
          if (fate.first->first_ps <= read.fetch_last) ++high;
        }
        expect_(read.data >= uint32_t(low) && read.data <= uint32_t(high), "sampler",
                where + ": LOST " + std::to_string(read.data) + ", model " + std::to_string(low) + " to " +
                    std::to_string(high));
      } else if (read.address == kRegSampleTime) {
        // TIME trails the transmit side by at most 8 core cycles, 12 transmit cycles
        int64_t offset = stamp_offset == std::numeric_limits<int64_t>::min() ? 2 : stamp_offset;
        double first = double(read.fetch_first - segment.release_ps) / period_ps_ - double(offset) - 14;
        double last = double(read.fetch_last - segment.release_ps) / period_ps_ - double(offset) + 2;
        expect_(double(read.data) >= first && double(read.data) <= last, "sampler",
                where + ": TIME " + std::to_string(read.data) + ", model " + std::to_string(int64_t(first)) + " to " +
                    std::to_string(int64_t(last)));
        for (const Offer* offer : kept)
          if (offer->first_ps < read.fetch_first && stamp_offset != std::numeric_limits<int64_t>::min())
            expect_(int64_t(read.data) >= offer->first_cycle - segment.release_cycle - stamp_offset, "sampler",
                    where + ": TIME " + std::to_string(read.data) + " is behind the stamp of " + describe(*offer));
      } else if (read.address == kRegSampleControl) {
        bool free = false;
        bool enable = enabled(segment, read.fetch_first, free);
        bool enable_late = enabled(segment, read.fetch_last, free);
        expect_((read.data & ~1u) == 0 && ((read.data & 1) == enable || (read.data & 1) == enable_late), "sampler",
                where + ": SAMPLE_CONTROL " + hex32(read.data) + ", model enable " + std::to_string(enable));
      } else {
        expect_(read.data == 0, "sampler", where + ": an unlisted address of the window read " + hex32(read.data));
      }
      read_checked_[r] = 1;
      ++status_reads;
    }

    out_ << "check: " << name << ": " << order.size() << " samples offered, " << kept.size() << " kept, "
         << lost_must << " lost" << (lost_free ? " and " + std::to_string(lost_free) + " lost or kept" : "") << ", "
         << free_count << " at a boundary where the outcome is free, " << compared_entries << " entries read ("
         << compared_bytes << " data bytes), " << empty_reads << " reads of an empty FIFO, " << status_reads
         << " COUNT/LOST/TIME/CONTROL reads";
    if (stamp_offset != std::numeric_limits<int64_t>::min())
      out_ << ", stamps " << stamp_offset << " cycles behind the release count";
    out_ << "\n";
  }

  // Reads in a reset or before the first release are checked by the testbench, cycle by cycle
  void check_other_reads() {
    long skipped = 0;
    for (size_t r = 0; r < reads_.size(); ++r)
      if (!read_checked_[r]) ++skipped;
    if (skipped) out_ << "check: " << skipped << " sampler reads near a reset are left to the testbench\n";
  }

  // A case that times accesses to the end of a reset must have landed one in its first cycle
  void check_first_cycle() {
    std::ifstream host(stimulus_ + "/host.txt");
    bool synced = false;
    for (std::string line; std::getline(host, line);)
      if (line.rfind("SYNC_RESET", 0) == 0) synced = true;
    if (!synced || releases_.size() < 2) return;
    std::ifstream summary(results_ + "/summary.txt");
    long first_cycle = -1;
    for (std::string line; std::getline(summary, line);) {
      size_t at = line.find("sampler_reset_access:");
      size_t in = line.find(" in the first cycle");
      if (at == std::string::npos || in == std::string::npos) continue;
      size_t comma = line.rfind(", ", in);
      if (comma != std::string::npos) first_cycle = std::atol(line.c_str() + comma + 2);
    }
    expect_(first_cycle > 0, "sampler",
            "the case times sampler reads to the end of a reset, but none landed in the first cycle after it" +
                std::string(first_cycle < 0 ? " (no sampler_reset_access line in summary.txt)" : ""));
  }
};

}  // namespace

bool sampler_command(HostScript& host, const std::vector<std::string>& words) {
  const std::string& verb = words.at(0);
  auto read = [&](uint32_t address) { host.lines.push_back("R " + hex16(address) + " 00000000 00000000"); };
  if (verb == "samples") {
    if (words.size() < 2) throw std::runtime_error("samples: expected a count");
    long count = std::stol(words[1]);
    long with_data = count;
    for (size_t i = 2; i < words.size(); ++i) {
      if (words[i].rfind("data=", 0) != 0) throw std::runtime_error("samples: unknown option " + words[i]);
      with_data = std::stol(words[i].substr(5));
    }
    host.comment("read back " + std::to_string(count) + " sampler entries");
    read(kRegSampleTime);
    read(kRegSampleCount);
    read(kRegSampleLost);
    for (long i = 0; i < count; ++i) {
      host.lines.push_back("RB " + hex16(kRegSampleInfo) + " 2");
      if (i < with_data || i >= count - with_data) host.lines.push_back("RB " + hex16(kRegSampleData) + " 16");
      host.lines.push_back("W " + hex16(kRegSamplePop) + " 00000001");
    }
    read(kRegSampleCount);
    read(kRegSampleLost);
    read(kRegSampleTime);
    return true;
  }
  if (verb == "sample_status") {
    read(kRegSampleCount);
    read(kRegSampleLost);
    read(kRegSampleTime);
    return true;
  }
  if (verb == "sample_reset") {
    if (words.size() != 3 || (words[1] != "tx" && words[1] != "core"))
      throw std::runtime_error("sample_reset: expected tx or core and a delay in ps");
    host.write(kRegReset, words[1] == "core" ? 1u : 2u);
    host.lines.push_back("SYNC_RESET " + words[1] + " " + words[2]);
    read(kRegSampleControl);
    host.lines.push_back("WAIT_US 1");
    read(kRegSampleControl);
    read(kRegSampleCount);
    read(kRegSampleLost);
    return true;
  }
  if (verb == "sample_control") {
    host.write(kRegSampleControl, uint32_t(std::stoul(words.at(1), nullptr, 0)));
    return true;
  }
  if (verb == "sample_pop") {
    host.write(kRegSamplePop, 1);
    return true;
  }
  return false;
}

void check_sampler(const std::string& stimulus_dir, const std::string& result_dir, const SamplerInputs& inputs,
                   const SamplerExpect& expect, std::ostream& out) {
  SamplerCheck check(stimulus_dir, result_dir, inputs, expect, out);
  check.run();
}

}  // namespace mastiff
