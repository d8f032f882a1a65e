// Trie and record read-back

#pragma once

#include <string>
#include <vector>

#include "compiler.h"
#include "stimulus.h"

namespace mastiff {

// Host lines for the read-back commands of a case's `at` lines:
//   read_trie      read every trie word that the last commit wrote and compare it with the model
//   read_records   read the record of every bucket that the last commit wrote, through the event FIFO
// Returns false for any other verb.
bool readback_command(HostScript& host, const std::vector<std::string>& words, const CommitPlan& last_plan);

}  // namespace mastiff
