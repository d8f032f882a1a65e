// Dropped-header sampler

#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <ostream>
#include <string>
#include <vector>

#include "frame.h"
#include "stimulus.h"

namespace mastiff {

// Register window, as in rtl/pkg/mastiff_pkg.sv
constexpr uint32_t kRegSampleControl = 0x0040;
constexpr uint32_t kRegSampleCount = 0x0041;
constexpr uint32_t kRegSampleLost = 0x0042;
constexpr uint32_t kRegSampleTime = 0x0043;
constexpr uint32_t kRegSamplePop = 0x0044;
constexpr uint32_t kRegSampleInfo = 0x0045;
constexpr uint32_t kRegSampleStamp = 0x0046;
constexpr uint32_t kRegSampleData = 0x0050;
constexpr uint32_t kSampleWindowEnd = 0x005F;

constexpr int kSampleSlots = 1024;
constexpr int kSampleBytes = 64;

// Reason codes: a lost decision is sampled only when it timed out
enum DropReason { kDropMeter = 0, kDropTimeout = 1, kDropOverrun = 2 };

// Host lines for the sampler commands of a case's `at` lines:
//   samples N [data=M]      read N entries (INFO, STAMP, and the data of the first and last M), popping each
//   sample_status           read COUNT, LOST and TIME
//   sample_reset tx|core T  reset the domain, then read SAMPLE_CONTROL T ps after the reset starts
//   sample_control V        write SAMPLE_CONTROL
//   sample_pop              write SAMPLE_POP
// Returns false for any other verb.
bool sampler_command(HostScript& host, const std::vector<std::string>& words);

// What the check needs from the rest of the model: the frames received on ports 0 and 2, the
// model's forward decision of each frame that has a meter operation, and whether frames may be
// lost to resets or clock stops.
struct SamplerInputs {
  std::array<std::vector<Bytes>, 2> frames;
  std::array<std::map<long, bool>, 2> decisions;
  bool lossy = false;
  bool bypass = false;
};

using SamplerExpect = std::function<void(bool, const std::string&, const std::string&)>;

// Checks the drop streams that the testbench logged in sampler.log against the model's
// decisions and frames, predicts the sampler's entries and LOST count from them, and
// compares the sampler reads of host.log field by field and byte by byte.
void check_sampler(const std::string& stimulus_dir, const std::string& result_dir, const SamplerInputs& inputs,
                   const SamplerExpect& expect, std::ostream& out);

}  // namespace mastiff
