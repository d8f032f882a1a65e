// Trie and record read-back

#include "readback.h"

#include <cstdio>
#include <map>

namespace mastiff {

namespace {

std::string hex(uint32_t value, int digits) {
  char text[16];
  std::snprintf(text, sizeof text, "%0*x", digits, value);
  return text;
}

}  // namespace

bool readback_command(HostScript& host, const std::vector<std::string>& words, const CommitPlan& last_plan) {
  const std::string& verb = words.at(0);
  if (verb == "read_trie") {
    // Take the last value of each address, in address order
    std::map<uint32_t, uint64_t> image;
    for (const auto& word : last_plan.trie_writes) image[word.first] = word.second;
    host.comment("read back " + std::to_string(image.size()) + " trie words");
    for (const auto& word : image) {
      host.write(kRegTrieAddr, word.first);
      host.write(kRegTrieCmd, 1);
      host.lines.push_back("POLL " + hex(kRegTrieRdataHi, 4) + " 80000000 80000000 100");
      host.lines.push_back("R " + hex(kRegTrieRdataLo, 4) + " " + hex(uint32_t(word.second), 8) + " ffffffff");
      host.lines.push_back("R " + hex(kRegTrieRdataHi, 4) + " " + hex(0x80000000u | uint32_t(word.second >> 32), 8) +
                           " 8000000f");
    }
    return true;
  }
  if (verb == "read_records") {
    host.comment("read back " + std::to_string(last_plan.meter_writes.size()) + " records");
    for (const auto& write : last_plan.meter_writes) {
      host.write(kRegMeterBucket, write.first);
      host.meter_command(2);
    }
    return true;
  }
  return false;
}

}  // namespace mastiff
