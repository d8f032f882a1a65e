// Table compiler with copy-on-write commits

#pragma once

#include <array>
#include <istream>
#include <ostream>
#include <vector>

#include "meter.h"
#include "tables.h"
#include "trie.h"

namespace mastiff {

// What the host wants active: both prefix lists with local buckets, rules, profiles
// and the range table of each trie.
struct TableSet {
  std::array<PrefixList, 2> prefixes;
  std::array<Rule, kRules> rules{};
  std::array<Profile, kProfiles> profiles{};
  std::array<std::array<uint8_t, kRanges>, 2> ranges{};

  const Profile& profile_of(uint32_t bucket) const;
};

// Reads the text form:
//   prefix src|dst a.b.c.d/len [bucket|auto] [profile=N]
//   rule N [meter=src|dst|both|none] [proto=V/M] [flags=V/M] [sport=V/M] [dport=V/M]
//   profile N burst=B increment=I [bytes shift=K] [count_only]
//   range src|dst R|* profile
// An auto bucket is the lowest free bucket from `first_auto` on, or with profile=N the
// lowest such bucket in a range that maps to profile N. Throws std::runtime_error with
// the line number.
TableSet read_tables(std::istream& in, uint32_t first_auto = 0);
void write_tables(std::ostream& out, const TableSet& tables);

// Writes of one commit, in the order the host must issue them. The freed words may be
// reused only after the commit has completed.
struct CommitPlan {
  std::vector<std::pair<uint32_t, uint64_t>> trie_writes;   // SRAM address {trie, pointer}
  std::vector<RegisterWrite> table_writes;                  // shadow bank
  std::vector<std::pair<uint32_t, Record>> meter_writes;    // buckets new to this commit
  std::vector<uint32_t> reuse;                              // buckets that change owner
  std::vector<uint32_t> freed_words;                        // SRAM address {trie, pointer}
  size_t trie_words_used[2] = {0, 0};
};

constexpr size_t kReuseLimit = 16;

// One commit of a split change. A relocation commit keeps the tables and rebuilds the
// listed first-level entries of a trie outside the window, so that the window is free
// once the commit has completed.
struct CommitStep {
  TableSet tables;
  std::array<std::vector<uint32_t>, 2> relocate;
  std::array<Window, 2> window{};
  bool relocation = false;
};

// Largest free run below which commit_steps relocates before a step, and the size of
// the window that one relocation commit empties.
constexpr size_t kCompactRun = 16384;
constexpr size_t kCompactWindow = 16384;

// The host's side of the tables: both tries, both banks as the hardware holds them,
// and the active bank. Version 0 is the empty table set in bank 0 after reset.
class Compiler {
 public:
  Compiler();

  // Prepares `next` in the shadow bank. Throws when a trie does not fit or more than
  // 16 buckets change owner.
  CommitPlan stage(const TableSet& next);
  CommitPlan stage(const CommitStep& step);
  void commit();
  void complete();

  // Splits the change to `next` into steps that you stage, commit and complete one
  // after the other. Each step is placed on a copy of the tries, so its new words are
  // known to fit the free words left once the previous step has completed. A step is
  // sized to leave `keep` words free and halved until it places. Before a step, a trie
  // whose largest free run is below `compact_run` gets a relocation step that empties a
  // window of kCompactWindow words, and so does an entry that does not place alone. A
  // prefix of 12 bits or fewer moves in one step with every first-level entry it covers,
  // and the rules, profiles and ranges change with the last step. Throws when an entry
  // does not place after relocation, or when a step would give one bucket to two prefixes.
  std::vector<CommitStep> commit_steps(const TableSet& next, size_t keep = 4096,
                                       size_t compact_run = kCompactRun) const;

  // A core reset returns the active bank to 0 and keeps the banks. The next two stages
  // still write every entry that is non-zero or differs in either bank, so that both
  // banks hold the tables after two commits even if a reset cleared something.
  void core_reset() {
    active_ = 0;
    unknown_stages_ = 2;
  }

  int active_bank() const { return active_; }
  const Bank& bank(int index) const { return banks_[size_t(index)]; }
  const TableSet& current() const { return current_; }
  const Trie& trie(int index) const { return tries_[size_t(index)]; }

 private:
  std::array<Trie, 2> tries_;
  std::array<bool, 2> loaded_{};
  std::array<Bank, 2> banks_{};
  int active_ = 0;
  int unknown_stages_ = 0;
  TableSet current_;
  TableSet staged_;
  std::array<TrieUpdate, 2> pending_;
};

// Image lines for $readmemh: "@address" followed by one word per line.
void write_trie_image(std::ostream& out, const Compiler& compiler);

}  // namespace mastiff
