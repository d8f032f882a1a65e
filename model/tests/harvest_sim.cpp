// Event FIFO harvest simulation

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

namespace {

constexpr int kBuckets = 524288;
constexpr int kEventDepth = 4096;
constexpr int kReuseWords = 48;
constexpr double kCoreHz = 90e6;
constexpr double kVisitSeconds = 9000000.0 / kBuckets / kCoreHz;
constexpr double kCountsPerSecond = 2.976e6 * 4;

struct Setup {
  std::string name;
  int targets = 512;         // narrowed counters, two per bucket
  int drain_line = 2000;     // words at which drains stop
  double read_rate = 5e5;    // words a second while the FIFO holds read_above words or more
  int read_above = 1024;
  double batch_seconds = 0;  // instead, empty the FIFO at this interval
  double seconds = 4.0;
  bool duty = false;         // must lose nothing and drain every counter
};

struct Outcome {
  long wraps = 0, lost = 0, drains = 0;
  int peak = 0;
  double cleared = -1;
};

// Start with every counter waiting at 16,384 and the FIFO at the drain line, as a spread flood leaves
// them. The flood then narrows to the buckets just behind the walker, which it drains last.
Outcome run(const Setup& setup) {
  std::vector<uint16_t> hits(kBuckets, 16384), drops(kBuckets, 16384);
  long waiting = 2L * kBuckets;
  double level = setup.drain_line;
  double reads_due = 0, counts_due = 0;
  int walker = 0;
  int target_buckets = setup.targets / 2;
  int first_target = kBuckets - target_buckets;
  int next_target = 0;
  double next_batch = setup.batch_seconds;
  Outcome outcome;
  outcome.peak = int(level);

  auto count = [&](uint16_t& counter) {
    if (counter == 16383) ++waiting;
    if (++counter < 32768) return;
    counter = 0;
    --waiting;
    ++outcome.wraps;
    if (level < kEventDepth - kReuseWords)
      level += 1;
    else
      ++outcome.lost;
  };

  long steps = long(setup.seconds / kVisitSeconds);
  for (long step = 0; step < steps; ++step) {
    double now = step * kVisitSeconds;

    // Visit one bucket and drain what is due if there is room
    int due = (hits[walker] >= 16384) + (drops[walker] >= 16384);
    if (due && level + due <= setup.drain_line) {
      for (uint16_t* counter : {&hits[walker], &drops[walker]}) {
        if (*counter >= 16384) {
          *counter -= 16384;
          --waiting;
          ++outcome.drains;
        }
      }
      level += due;
    }
    walker = (walker + 1) % kBuckets;

    // Add the counts of the narrowed flood, a hit and a drop on each bucket in turn
    counts_due += kCountsPerSecond * kVisitSeconds;
    while (counts_due >= 2) {
      int bucket = first_target + next_target;
      next_target = (next_target + 1) % target_buckets;
      count(hits[bucket]);
      count(drops[bucket]);
      counts_due -= 2;
    }

    // Read as the host does
    if (setup.batch_seconds > 0) {
      if (now >= next_batch) {
        level = 0;
        next_batch += setup.batch_seconds;
      }
    } else if (level >= setup.read_above) {
      reads_due += setup.read_rate * kVisitSeconds;
      int reads = int(reads_due);
      reads_due -= reads;
      level = level > reads ? level - reads : 0;
    } else {
      reads_due = 0;
    }

    if (level > outcome.peak) outcome.peak = int(level);
    if (waiting == 0 && outcome.cleared < 0) outcome.cleared = now;
  }
  return outcome;
}

}  // namespace

int main(int argc, char** argv) {
  double seconds = argc > 1 ? std::atof(argv[1]) : 4.0;
  std::vector<Setup> setups;
  for (int targets : {512, 1024, 1600, 2048, 4096}) {
    Setup duty;
    duty.name = "duty, 500,000 words/s";
    duty.targets = targets;
    duty.seconds = seconds;
    duty.duty = true;
    setups.push_back(duty);
  }
  for (int targets : {512, 1600}) {
    Setup slow;
    slow.name = "below duty, 250,000 words/s";
    slow.targets = targets;
    slow.read_rate = 2.5e5;
    slow.seconds = seconds;
    setups.push_back(slow);
    Setup old;
    old.name = "old rule, line 3,792, emptied every 250 ms";
    old.targets = targets;
    old.drain_line = 3792;
    old.batch_seconds = 0.25;
    old.seconds = seconds;
    setups.push_back(old);
  }

  std::printf("harvest: %.1f s after a spread flood leaves every counter waiting\n", seconds);
  std::printf("%-44s %8s %7s %6s %9s %6s %9s\n", "host", "counters", "wraps", "lost", "drains", "peak",
              "cleared");
  int failures = 0;
  for (const Setup& setup : setups) {
    Outcome outcome = run(setup);
    std::printf("%-44s %8d %7ld %6ld %9ld %6d %8.2fs\n", setup.name.c_str(), setup.targets, outcome.wraps,
                outcome.lost, outcome.drains, outcome.peak, outcome.cleared);
    std::fflush(stdout);
    if (setup.duty && (outcome.lost != 0 || outcome.cleared < 0)) ++failures;
  }
  std::printf("harvest: %s\n", failures ? "FAIL, a host at the duty loses an event or leaves counters waiting" : "no loss at the duty");
  return failures ? 1 : 0;
}
