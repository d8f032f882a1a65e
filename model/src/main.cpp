// mastiff-model command line

#include <fstream>
#include <iostream>
#include <stdexcept>
#include <string>
#include <sys/stat.h>

#include "capacity.h"
#include "check.h"
#include "compiler.h"
#include "stimulus.h"

using namespace mastiff;

namespace {

int usage() {
  std::cerr << "usage:\n"
               "  mastiff-model compile <tables> <out dir> [--from <old tables>] [--preload]\n"
               "  mastiff-model gen <case file> <out dir>\n"
               "  mastiff-model check <stimulus dir> <result dir>\n"
               "  mastiff-model capacity\n";
  return 2;
}

TableSet load_tables(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  try {
    return read_tables(in);
  } catch (const std::exception& error) {
    throw std::runtime_error(path + ": " + error.what());
  }
}

std::string hex(uint64_t value, int digits) {
  char text[24];
  std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
  return text;
}

int compile(int argc, char** argv) {
  if (argc < 4) return usage();
  std::string tables_path = argv[2], out_dir = argv[3], from;
  bool preload = false;
  for (int i = 4; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--from" && i + 1 < argc)
      from = argv[++i];
    else if (option == "--preload")
      preload = true;
    else
      return usage();
  }
  if (preload && !from.empty()) throw std::runtime_error("--preload loads a whole table set, not a change");

  // stage the old tables first so that the change lands in free words
  Compiler compiler;
  if (!from.empty()) {
    compiler.stage(load_tables(from));
    compiler.commit();
    compiler.complete();
  }
  TableSet next = load_tables(tables_path);
  ::mkdir(out_dir.c_str(), 0755);

  // A change that does not fit in the free words goes in several commits.
  std::vector<CommitStep> steps = compiler.commit_steps(next);
  HostScript script;
  CommitPlan plan;
  std::vector<uint32_t> freed_words;
  size_t trie_words = 0, table_words = 0, new_buckets = 0, reused = 0;
  for (size_t step = 0; step < steps.size(); ++step) {
    plan = compiler.stage(steps[step]);
    if (!from.empty() && step == 0) plan.table_writes = all_table_writes(compiler.bank(1 - compiler.active_bank()));
    if (steps.size() > 1)
      script.comment("step " + std::to_string(step + 1) + " of " + std::to_string(steps.size()) +
                     (steps[step].relocation ? ", relocation" : ""));

    // The records of a first load go after the commit, because until then the refill
    // walker clamps them to the zero burst of the empty bank.
    bool first_load = from.empty();
    if (!preload) {
      script.comment("trie words");
      script.trie_words(plan.trie_writes);
    }
    if (!preload && !first_load) {
      script.comment("meter records of new buckets");
      for (const auto& write : plan.meter_writes) script.meter_write(write.first, write.second);
    }
    script.comment("shadow tables");
    script.writes(plan.table_writes);
    script.comment("buckets that change owner");
    for (uint32_t bucket : plan.reuse) script.reuse(bucket);
    script.comment("commit and wait for completion");
    script.write(kRegCommit, 1);
    script.lines.push_back("POLL 0006 00000001 00000000 1000");
    if (!preload && first_load) {
      script.comment("meter records");
      for (const auto& write : plan.meter_writes) script.meter_write(write.first, write.second);
    }
    compiler.commit();
    if (step + 1 < steps.size()) compiler.complete();
    freed_words = plan.freed_words;
    trie_words += plan.trie_writes.size();
    table_words += plan.table_writes.size();
    new_buckets += plan.meter_writes.size();
    reused += plan.reuse.size();
  }
  script.comment("no operation refused");
  script.nothing_refused();
  std::ofstream host(out_dir + "/host.txt");
  if (!host) throw std::runtime_error("cannot write " + out_dir + "/host.txt");
  for (const auto& line : script.lines) host << line << "\n";

  // first-level image of the last bank staged, source trie then destination trie
  std::ofstream first_level(out_dir + "/l1.hex");
  const Bank& staged = compiler.bank(compiler.active_bank());
  for (int trie = 0; trie < 2; ++trie)
    for (uint32_t entry : staged.l1[size_t(trie)]) first_level << hex(entry, 6) << "\n";

  std::ofstream freed(out_dir + "/freed.txt");
  for (uint32_t address : freed_words) freed << hex(address, 5) << "\n";
  std::ofstream trie(out_dir + "/trie.hex");
  write_trie_image(trie, compiler);
  if (preload) {
    std::ofstream meter(out_dir + "/meter.hex");
    for (const auto& write : plan.meter_writes)
      meter << "@" << hex(write.first << 1, 5) << "\n"
            << hex(write.second.word0(), 9) << "\n"
            << hex(write.second.word1(), 9) << "\n";
  }
  std::cout << "compile: " << next.prefixes[0].size() << " source and " << next.prefixes[1].size()
            << " destination prefixes in " << steps.size() << (steps.size() == 1 ? " commit, " : " commits, ")
            << trie_words << " trie words written (" << plan.trie_words_used[0] << " and "
            << plan.trie_words_used[1] << " in use), " << table_words << " table words, " << new_buckets
            << " new buckets, " << reused << " reused, " << freed_words.size()
            << " words to free after the last commit\n";
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) return usage();
  std::string command = argv[1];
  try {
    if (command == "capacity" && argc == 2) return run_capacity(std::cout) ? 1 : 0;
    if (command == "compile") return compile(argc, argv);
    if (command == "gen" && argc == 4) {
      generate(CaseFile::read(argv[2]), argv[3], std::cout);
      return 0;
    }
    if (command == "check" && argc == 4) return run_check(argv[2], argv[3], std::cout) ? 1 : 0;
  } catch (const std::exception& error) {
    std::cerr << "mastiff-model " << command << ": " << error.what() << "\n";
    return 1;
  }
  return usage();
}
