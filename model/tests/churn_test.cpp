// Churn test on the capacity lists

#include <chrono>
#include <cstdlib>
#include <iostream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "churn.h"
#include "compiler.h"
#include "lists.h"
#include "trie.h"

using namespace mastiff;

namespace {

size_t walk_mismatches(const Trie& trie, size_t probes, uint64_t seed) {
  BruteLpm lpm(trie.prefixes());
  std::mt19937_64 random(seed);
  size_t wrong = 0;
  auto probe = [&](uint32_t ip) {
    WalkResult walk = trie.image().walk(ip);
    Match match = lpm.lookup(ip);
    if (walk.hit != match.hit || (walk.hit && walk.bucket != match.bucket)) ++wrong;
  };
  for (const auto& prefix : trie.prefixes()) {
    uint32_t span = prefix.length == 32 ? 0 : (~0u >> prefix.length);
    probe(prefix.address);
    probe(prefix.address | span);
  }
  for (size_t i = 0; i < probes; ++i) probe(uint32_t(random()));
  return wrong;
}

std::string describe(const FreeStats& stats) {
  std::ostringstream text;
  text << stats.free_words << " free words in " << stats.runs << " runs (" << stats.single_words
       << " single), largest " << stats.largest_run;
  return text.str();
}

// Change sizes in moved prefixes: mostly a few, sometimes a few hundred
size_t change_size(std::mt19937_64& random) {
  unsigned pick = unsigned(random() % 10);
  if (pick < 6) return 1 + random() % 16;
  if (pick < 9) return 17 + random() % 134;
  return 151 + random() % 450;
}

bool churn_list(const std::string& name, int changes, uint64_t seed) {
  auto start = std::chrono::steady_clock::now();
  std::cout << "churn " << name << ": loading 262,144 prefixes into the source trie\n" << std::flush;
  TableSet first;
  first.prefixes[0] = capacity_list(name);
  first.prefixes[1] = random_list(1000, 16, 32, seed, 0.3);
  Compiler compiler;
  compiler.stage(first);
  compiler.commit();
  compiler.complete();
  std::cout << "churn " << name << ": " << compiler.trie(0).words_used() << " words, "
            << describe(compiler.trie(0).free_stats()) << "\n";

  // apply the change sets, each staged commit by commit
  Churn churn(compiler.current(), seed);
  std::mt19937_64 random(seed * 3 + 1);
  size_t commits = 0, relocations = 0, split = 0, moved = 0, most_commits = 0;
  int landed = 0;
  bool good = true;
  for (int change = 1; change <= changes; ++change) {
    size_t count = change_size(random);
    moved += count;
    TableSet next = churn.change(compiler.current(), 0, count, false);
    StagedChange staged;
    try {
      staged = stage_checked(compiler, next);
    } catch (const std::exception& error) {
      std::cout << "churn " << name << ": FAIL, change " << change << " of " << count << " prefixes: " << error.what()
                << " with " << describe(compiler.trie(0).free_stats()) << "\n";
      good = false;
      break;
    }
    if (!staged.safe) {
      std::cout << "churn " << name << ": FAIL, change " << change << " wrote a word in use or in its window\n";
      good = false;
      break;
    }
    ++landed;
    commits += staged.commits;
    relocations += staged.relocations;
    split += staged.commits - staged.relocations > 1 ? 1 : 0;
    most_commits = std::max(most_commits, staged.commits);
    if (change % 100 == 0)
      std::cout << "churn " << name << ": " << change << " changes, " << moved << " prefixes moved, " << commits
                << " commits (" << relocations << " relocations, " << split << " changes split), "
                << describe(compiler.trie(0).free_stats()) << "\n"
                << std::flush;
  }

  // the largest change that lands in one commit of its own, found by doubling
  size_t largest = 0, largest_words = 0;
  if (good) {
    for (size_t count = 16; count <= 65536; count *= 2) {
      Compiler trial = compiler;
      Churn trial_churn = churn;
      TableSet next = trial_churn.change(trial.current(), 0, count, false);
      StagedChange staged;
      try {
        staged = stage_checked(trial, next);
      } catch (const std::exception&) {
        break;
      }
      if (staged.commits - staged.relocations != 1) break;
      largest = count;
      largest_words = staged.new_words;
    }
    size_t wrong = walk_mismatches(compiler.trie(0), 1000000, seed);
    if (wrong) {
      std::cout << "churn " << name << ": FAIL, " << wrong << " walks differ from the brute-force match\n";
      good = false;
    }
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::cout << "churn " << name << ": " << landed << " changes of " << moved << " prefixes in " << commits
            << " commits (" << relocations << " relocations, " << split << " changes split, at most " << most_commits
            << " commits), end with " << compiler.trie(0).words_used() << " words used, "
            << describe(compiler.trie(0).free_stats()) << ", largest one-commit change " << largest << " prefixes ("
            << largest_words << " words), " << long(seconds) << " s: " << (good ? "PASS" : "FAIL") << "\n";
  return good;
}

}  // namespace

int main(int argc, char** argv) {
  int changes = 1000;
  uint64_t seed = 5;
  std::vector<std::string> names;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--changes" && i + 1 < argc)
      changes = std::atoi(argv[++i]);
    else if (arg == "--seed" && i + 1 < argc)
      seed = std::strtoull(argv[++i], nullptr, 0);
    else if (arg.rfind("-", 0) != 0)
      names.push_back(arg);
    else {
      std::cerr << "usage: model-churn [--changes N] [--seed S] [list...]\n";
      return 2;
    }
  }
  if (names.empty()) names = capacity_list_names();
  int passed = 0, failed = 0;
  for (const auto& name : names) {
    if (churn_list(name, changes, seed))
      ++passed;
    else
      ++failed;
  }
  std::cout << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}
