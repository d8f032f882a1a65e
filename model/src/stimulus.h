// Test case stimulus

#pragma once

#include <map>
#include <string>
#include <vector>

#include "meter.h"
#include "tables.h"

namespace mastiff {

// A case file: "key = value" lines, # comments. Keys that may repeat keep every value
// in order.
struct CaseFile {
  std::string name;
  std::map<std::string, std::vector<std::string>> values;

  static CaseFile read(const std::string& path);  // throws on a missing file or bad line
  bool has(const std::string& key) const { return values.count(key) != 0; }
  std::string get(const std::string& key, const std::string& fallback) const;
  long number(const std::string& key, long fallback) const;
  const std::vector<std::string>& all(const std::string& key) const;
};

// Writes the stimulus folder of a case: rx0..3.txt, host.txt, trie.hex and meter.hex
// when the case preloads, and versions.txt, the model's copy of every table version.
// Prints a summary of what it generated.
void generate(const CaseFile& case_file, const std::string& out_dir, std::ostream& log);

// Host script lines in the host.txt format. Consecutive registers are grouped into WB
// lines, trie words go through TRIE_ADDR and TRIE_DATA, meter records through METER_CMD.
// A METER_CMD or REUSE write is refused while its port is busy, so each one is preceded by
// a poll of its STATUS busy bit.
class HostScript {
 public:
  std::vector<std::string> lines;

  void comment(const std::string& text) { lines.push_back("# " + text); }
  void writes(const std::vector<RegisterWrite>& writes);
  void write(uint32_t address, uint32_t data) { writes({{address, data}}); }
  void operation(uint32_t address, uint32_t data, uint32_t busy_bit);
  void meter_command(uint32_t command);
  void reuse(uint32_t bucket);
  void nothing_refused();
  void trie_words(const std::vector<std::pair<uint32_t, uint64_t>>& words);
  void meter_write(uint32_t bucket, const Record& record);
};

// Estimated microseconds that the host needs for a script, at 50 MHz SCLK.
double host_script_us(const std::vector<std::string>& lines);

}  // namespace mastiff
