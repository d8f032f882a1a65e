// Result checker tests

#include <sys/stat.h>
#include <sys/wait.h>

#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <regex>

#include "frames.h"
#include "harness.h"

using spec::Bytes;
using spec::Context;

namespace {

constexpr uint32_t kBucket = 5;
constexpr uint64_t kFirstFrameTime = 60000000;  // ps
constexpr uint64_t kFrameSpacing = 672000;      // 84 bytes at 8 ns

std::string to_hex(const Bytes& bytes) {
  std::string text;
  for (uint8_t byte : bytes) text += spec::hex(byte, 2);
  return text;
}

void make_dirs(const std::string& path) {
  std::string partial;
  for (size_t i = 0; i <= path.size(); i++) {
    if (i == path.size() || path[i] == '/') {
      if (!partial.empty()) mkdir(partial.c_str(), 0755);
    }
    if (i < path.size()) partial += path[i];
  }
}

void write_file(const std::string& path, const std::string& text) {
  std::ofstream out(path);
  if (!out) throw std::runtime_error("cannot write " + path);
  out << text;
}

struct Record {
  uint32_t tokens, hits, drops, age = 0;
};

std::string packed(const Record& record) {
  unsigned __int128 value = record.age;
  value = (value << 15) | record.drops;
  value = (value << 15) | record.hits;
  value = (value << 38) | record.tokens;
  return spec::hex(uint64_t(value >> 64), 2) + spec::hex(uint64_t(value), 16);
}

// Four 64-byte UDP frames from 10.0.0.1 in the metered /8, then an optional unmetered ICMP frame of 100 bytes
// that declares a total length of 46
std::vector<Bytes> port0_frames(bool long_frame) {
  std::vector<Bytes> frames;
  for (uint32_t index = 0; index < (long_frame ? 5u : 4u); index++) {
    spec::FrameFields fields;
    fields.src_ip = 0x0A000001;
    fields.dst_ip = 0xC6336407;
    fields.source_tag = index;
    if (index == 4) {
      fields.protocol = 1;
      fields.length = 100;
      fields.total_length = 46;
    }
    frames.push_back(spec::build_frame(fields));
  }
  return frames;
}

struct Results {
  bool forward[4] = {true, true, false, false};
  Record records[4] = {{1, 1, 0}, {0, 2, 0}, {0, 3, 1}, {0, 4, 2}};
  uint64_t latency[2] = {1500000, 4000000};
  int corrupt_byte = -1;
  uint32_t first_bucket = kBucket;
  uint32_t final_hits = 4;
  uint32_t final_drops = 2;
  bool short_line = false;
  int refills = 40;
  uint64_t refill_spacing = 0;  // 0 = the accumulator's own schedule
  int skipped_bucket = -1;
  int late_refill = -1;
  uint64_t lateness = 0;
  bool read_record = false;
  std::string events;
  uint32_t drain_preset = 0;
  bool drained = true;
  bool drain_event = true;
  uint32_t hits_base = 0;
  uint32_t first_charge_len = 64;
  int long_frame = 0;  // 0 absent, 1 cut at 64 with an inverted FCS, 2 sent whole, 3 cut with a good FCS
};

void write_stimulus(const std::string& folder, const Results& results) {
  make_dirs(folder);

  // Rule 0 meters UDP sources, profile 1 allows two packets, 10.0.0.0/8 is bucket 5
  std::string host =
      "POLL 0003 00000006 00000006 500\n"
      "R 0000 4d535446 ffffffff\n"
      "W 1000 ff110000\n"
      "W 1003 80000001\n"
      "WB 1104 2 00000002 00000001\n"
      "W 1200 00000001\n"
      "WB 80a0 16";
  for (int i = 0; i < 16; i++) host += " 00080005";
  host +=
      "\n"
      "W 0006 00000001\n"
      "POLL 0006 00000001 00000000 200\n"
      "WB 0030 5 00000005 00000002 00000000 00000000 00000000\n"
      "W 0035 00000001\n"
      "W 0002 00000001\n"
      "POLL 0003 00000001 00000000 2000\n"
      "EVENTS\n"
      "END\n";
  if (results.hits_base) {
    uint64_t word0 = (uint64_t(results.hits_base) << 19) | 2;
    host.replace(host.find("WB 0030 5 00000005 00000002 00000000"), 36,
                 "WB 0030 5 00000005 " + spec::hex(word0 & 0xFFFFFFFF, 8) + " " + spec::hex(word0 >> 32, 8));
  }
  if (results.read_record) host.replace(host.find("EVENTS"), 0, "WB 0030 1 00000005\nW 0035 00000002\n");

  // Preset bucket 30 with hits near the drain threshold ahead of bucket 5
  if (results.drain_preset) {
    uint64_t word0 = uint64_t(results.drain_preset) << 19;
    host.replace(host.find("WB 0030 5 00000005"), 0,
                 "WB 0030 5 0000001e " + spec::hex(word0 & 0xFFFFFFFF, 8) + " " + spec::hex(word0 >> 32, 8) +
                     " 00000000 00000000\nW 0035 00000001\n");
  }
  write_file(folder + "/host.txt", host);

  write_file(folder + "/versions.txt",
             "version 0 bank 0\n"
             "version 1 bank 1\n"
             "profile 1 burst=2 increment=1\n"
             "range src 0 1\n"
             "rule 0 meter=src proto=0x11/0xff flags=0x00/0x00 sport=0x0000/0x0000 dport=0x0000/0x0000\n"
             "prefix src 10.0.0.0/8 5\n"
             "end\n");

  std::string rx0;
  for (const Bytes& frame : port0_frames(results.long_frame != 0)) {
    rx0 += (rx0.empty() ? "7000" : "12") + std::string(" -1 ") + to_hex(frame) + "\n";
  }
  write_file(folder + "/rx0.txt", rx0);
  for (int port = 1; port < 4; port++) write_file(folder + "/rx" + std::to_string(port) + ".txt", "");
}


// Refill cycles from a modulo-9,000,000 accumulator stepped by 524,288
std::vector<uint64_t> refill_schedule(int count, uint64_t start) {
  std::vector<uint64_t> cycles;
  uint64_t accumulator = 0;
  for (uint64_t cycle = 0; int(cycles.size()) < count; cycle++) {
    accumulator += 524288;
    if (accumulator >= 9000000) {
      accumulator -= 9000000;
      cycles.push_back(cycle);
    }
  }
  const uint64_t first = cycles[0];
  for (uint64_t& cycle : cycles) cycle = cycle - first + start;
  return cycles;
}

void write_results(const std::string& folder, const Results& results) {
  make_dirs(folder);
  std::vector<Bytes> frames = port0_frames(results.long_frame != 0);

  std::string rx0;
  for (size_t i = 0; i < frames.size(); i++) {
    rx0 += std::to_string(i) + " " + std::to_string(kFirstFrameTime + uint64_t(i) * kFrameSpacing) + "\n";
  }
  write_file(folder + "/rx0.log", rx0);
  write_file(folder + "/rx2.log", "");

  // Forwarded frames keep their bytes and a regenerated good FCS
  std::string tx1;
  for (int i = 0; i < 2; i++) {
    Bytes sent = frames[size_t(i)];
    if (results.corrupt_byte >= 0 && i == 1) sent[size_t(results.corrupt_byte)] ^= 0x20;
    uint64_t time = kFirstFrameTime + uint64_t(i) * kFrameSpacing + results.latency[i];
    tx1 += std::to_string(time) + " " + to_hex(sent) + "\n";
  }
  if (results.long_frame) {
    Bytes head(frames[4].begin(), frames[4].begin() + 60);
    Bytes sent = results.long_frame == 2 ? frames[4] : spec::with_fcs(head, results.long_frame == 1);
    tx1 += std::to_string(kFirstFrameTime + 4 * kFrameSpacing + 1500000) + " " + to_hex(sent) + "\n";
  }
  tx1 += results.long_frame ? "END 3\n" : "END 2\n";
  write_file(folder + "/tx1.log", tx1);
  for (int port : {0, 2, 3}) write_file(folder + "/tx" + std::to_string(port) + ".log", "END 0\n");

  // Refills from bucket 0 age each record by one, under the zero profiles of bank 0 unless a preset
  // needs the commit first
  const std::string empty(18, '0');
  std::string log;
  std::string events = results.events;
  bool after_commit = results.drain_preset != 0;
  if (after_commit) {
    log += "50 2 0 0 1 1 30 0 0 0 0 " + packed({0, results.drain_preset, 0, 0}) + " " + empty + "\n";
    if (results.drained && results.drain_event) events = "20000001e\n" + events;
  }
  std::vector<uint64_t> cycles = refill_schedule(results.refills, 100);
  std::string final_words;
  for (int i = 0; i < results.refills; i++) {
    uint64_t cycle = results.refill_spacing ? 100 + uint64_t(i) * results.refill_spacing : cycles[size_t(i)];
    if (i == results.late_refill) cycle += results.lateness;
    int bucket = i == results.skipped_bucket ? i + 1 : i;
    // Refills after the commit add one token of profile 1, and bucket 30 may drain 2^14 hits
    Record refilled = {after_commit ? 1u : 0u, 0, 0, 1};
    if (after_commit && bucket == 30) {
      refilled.hits = results.drained ? (results.drain_preset - 16384) & 0x7FFF : results.drain_preset;
    }
    log += std::to_string(cycle) + " 1 0 0 " + (after_commit ? "1" : "0") + " 1 " + std::to_string(bucket) +
           " 0 0 0 0 " + packed(refilled) + " " + empty + "\n";
    if (i != int(kBucket)) {
      uint64_t word0 = (uint64_t(1) << 34) | (uint64_t(refilled.hits) << 19) | refilled.tokens;
      final_words += spec::hex(uint64_t(bucket) * 2, 5) + " " + spec::hex(word0, 9) + "\n";
      final_words += spec::hex(uint64_t(bucket) * 2 + 1, 5) + " " + spec::hex(0, 9) + "\n";
    }
  }

  // Host write of the starting record, then one packet operation per frame
  log += "1000 2 0 0 1 1 5 0 0 0 0 " + packed({2, results.hits_base, 0}) + " " + empty + "\n";
  for (int i = 0; i < 4; i++) {
    uint32_t bucket = i == 0 ? results.first_bucket : kBucket;
    log += std::to_string(6000 + 60 * i) + " 0 0 " + std::to_string(i) + " 1 1 " + std::to_string(bucket) +
           " 0 0 " + std::to_string(i == 0 ? results.first_charge_len : 64) + " " +
           (results.forward[i] ? "1 " : "0 ") + packed(results.records[i]);
    log += results.short_line && i == 3 ? "\n" : " " + empty + "\n";
  }
  if (results.read_record) log += "7000 3 0 0 1 1 5 0 0 0 0 " + packed({0, 4, 2}) + " " + empty + "\n";
  write_file(folder + "/meter.log", log);

  // The sampler is offered the first 64 bytes of each frame that the decision drops
  std::string samples = "release 0 0\n";
  for (int i = 0; i < 4; i++) {
    if (results.forward[i]) continue;
    const Bytes& frame = frames[size_t(i)];
    size_t length = std::min(frame.size(), size_t(64));
    uint64_t cycle = (kFirstFrameTime + uint64_t(i) * kFrameSpacing) / 8000 + 125;
    samples += "drop 0 0 0 " + std::to_string(cycle * 8000) + " " + std::to_string(cycle) + " " +
               std::to_string(cycle + length - 1) + " " + std::to_string(length) + " " +
               to_hex(Bytes(frame.begin(), frame.begin() + long(length))) + "\n";
  }
  samples += "clock 1000000 8000000000\n";
  write_file(folder + "/sampler.log", samples);

  // Final record of bucket 5 at words 10 and 11
  write_file(folder + "/meter_final.hex", final_words + "0000a " + spec::hex(uint64_t(results.final_hits) << 19, 9) +
                                              "\n0000b " + spec::hex(uint64_t(results.final_drops) << 19, 9) + "\n");
  write_file(folder + "/events.log", events);
  write_file(folder + "/host.log", "");
  write_file(folder + "/summary.txt", "PASS host script\n");
}

struct CheckRun {
  int status = -1;
  long passed = -1, failed = -1;
  std::map<std::string, long> group_failures;
  std::string output;
};

CheckRun run_check(Context& context, const std::string& stimulus, const std::string& results) {
  CheckRun run;
  std::string output_path = results + ".out";
  std::string command = "'" + context.model_path + "' check '" + stimulus + "' '" + results + "' > '" +
                        output_path + "' 2>&1";
  int raw = std::system(command.c_str());
  run.status = WIFEXITED(raw) ? WEXITSTATUS(raw) : -1;

  std::ifstream in(output_path);
  std::string line;
  std::regex total(R"(^(\d+) passed, (\d+) failed$)");
  std::regex group(R"(^check (\w+): (\d+) passed, (\d+) failed$)");
  std::smatch match;
  while (std::getline(in, line)) {
    run.output += line + "\n";
    if (std::regex_match(line, match, total)) {
      run.passed = std::stol(match[1]);
      run.failed = std::stol(match[2]);
    } else if (std::regex_match(line, match, group)) {
      run.group_failures[match[1]] = std::stol(match[3]);
    }
  }
  return run;
}

bool prepare(Context& context) {
  if (!context.expect(!context.model_path.empty(), "no mastiff-model given (--model)")) return false;
  struct stat info;
  return context.expect(stat(context.model_path.c_str(), &info) == 0,
                        "mastiff-model not found at " + context.model_path);
}

void expect_rejected(Context& context, const std::string& name, const Results& results,
                     const std::vector<std::string>& groups) {
  std::string base = context.work_dir + "/check_" + name;
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [" << name << ": exit " << run.status << ", " << run.failed << " failed]" << std::flush;
  context.expect(run.status != 0 && run.status != -1, name + ": checker exit status " + std::to_string(run.status));
  context.expect(run.failed > 0, name + ": final line reports " + std::to_string(run.failed) + " failures");
  for (const std::string& group : groups) {
    context.expect(run.group_failures[group] > 0, name + ": no failure in group " + group);
  }
}

}  // namespace

SPEC_TEST("check", check_accepts_correct_results) {
  if (!prepare(context)) return;
  std::string base = context.work_dir + "/check_good";
  Results results;
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [exit " << run.status << ", " << run.passed << " passed, " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "checker exit status");
  context.equal(run.failed, 0, "failed checks");
  context.expect(run.passed >= 20, "passed checks " + std::to_string(run.passed));
  for (const char* group :
       {"decision", "record", "meter", "lookup", "refill", "host", "transmit", "latency", "final"}) {
    context.expect(run.group_failures.count(group) != 0, std::string("group ") + group + " did not run");
  }
}

SPEC_TEST("check", check_accepts_write_in_flight) {
  if (!prepare(context)) return;

  // The last operation is within 64 cycles of the end, so the record before it may still be in the SRAM
  std::string base = context.work_dir + "/check_in_flight";
  Results results;
  results.final_hits = 3;
  results.final_drops = 1;
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [exit " << run.status << ", " << run.passed << " passed, " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "checker exit status");
  context.equal(run.failed, 0, "failed checks");
}

SPEC_TEST("check", check_refill_tolerance) {
  if (!prepare(context)) return;

  // One refill 12 cycles late is inside the tolerance
  std::string base = context.work_dir + "/check_refill_12";
  Results results;
  results.late_refill = 20;
  results.lateness = 12;
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [12 cycles late: exit " << run.status << ", " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "12 cycles late: checker exit status");
  context.equal(run.failed, 0, "12 cycles late: failed checks");

  Results later;
  later.late_refill = 20;
  later.lateness = 13;
  expect_rejected(context, "refill_13", later, {"refill"});
}

SPEC_TEST("check", check_rejects_wrong_decision_and_record) {
  if (!prepare(context)) return;

  // Frame 2 forwarded although the bucket was empty, and frame 3 counted twice
  Results both;
  both.forward[2] = true;
  both.records[3].hits = 5;
  expect_rejected(context, "decision_and_record", both, {"decision", "record"});

  Results decision;
  decision.forward[2] = true;
  expect_rejected(context, "decision", decision, {"decision"});

  Results record;
  record.records[3].hits = 5;
  expect_rejected(context, "record", record, {"record"});
}

SPEC_TEST("check", check_rejects_other_faults) {
  if (!prepare(context)) return;

  Results late;
  late.latency[1] = 4000001;
  expect_rejected(context, "latency", late, {"latency"});

  Results corrupt;
  corrupt.corrupt_byte = 30;
  expect_rejected(context, "transmit", corrupt, {"transmit"});

  Results lookup;
  lookup.first_bucket = 6;
  expect_rejected(context, "lookup", lookup, {"lookup"});

  Results charge;
  charge.first_charge_len = 65;
  expect_rejected(context, "charge_len", charge, {"meter"});

  Results final_word;
  final_word.final_hits = 7;
  expect_rejected(context, "final", final_word, {"final"});

  Results short_line;
  short_line.short_line = true;
  expect_rejected(context, "short_line", short_line, {"meter"});

  // Refills every 16 cycles drift 47 cycles from the pacing over 40 operations
  Results fast;
  fast.refill_spacing = 16;
  expect_rejected(context, "refill_pacing", fast, {"refill"});

  Results skipped;
  skipped.skipped_bucket = 7;
  expect_rejected(context, "refill_order", skipped, {"refill"});
}

SPEC_TEST("check", check_record_read_events) {
  if (!prepare(context)) return;

  // A record read after the frames queues its header and both words, which EVENTS reads dry
  const std::string header = "300000005\n";
  const std::string word0 = spec::hex(uint64_t(4) << 19, 9) + "\n", word1 = spec::hex(uint64_t(2) << 19, 9) + "\n";
  std::string base = context.work_dir + "/check_record_read";
  Results results;
  results.read_record = true;
  results.events = header + word0 + word1;
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [record read: exit " << run.status << ", " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "record read: checker exit status");
  context.equal(run.failed, 0, "record read: failed checks");

  Results wrong = results;
  wrong.events = header + spec::hex(uint64_t(5) << 19, 9) + "\n" + word1;
  expect_rejected(context, "events_wrong_word", wrong, {"events"});

  Results swapped = results;
  swapped.events = header + word1 + word0;
  expect_rejected(context, "events_swapped", swapped, {"events"});

}

SPEC_TEST("check", check_rejects_missing_events) {
  if (!prepare(context)) return;

  // The script reads the FIFO dry after the read, so an empty log loses three words without a LOST word
  Results missing;
  missing.read_record = true;
  expect_rejected(context, "events_missing", missing, {"events"});
}

SPEC_TEST("check", check_refill_drain) {
  if (!prepare(context)) return;

  // A drain at 2^14 with its event passes
  std::string base = context.work_dir + "/check_drain_taken";
  Results results;
  results.drain_preset = 16384;
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [drain_taken: exit " << run.status << ", " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "drain_taken: checker exit status");
  context.equal(run.failed, 0, "drain_taken: failed checks");

  // A drain may be left for a later pass only when the FIFO can hold 2,000 words, never when it is empty
  Results deferred;
  deferred.drain_preset = 16384;
  deferred.drained = false;
  expect_rejected(context, "drain_deferred", deferred, {"drains"});

  // A drain below 2^14 wraps the counter to 32,767
  Results below;
  below.drain_preset = 16383;
  expect_rejected(context, "drain_below", below, {});
}

SPEC_TEST("check", check_rejects_drain_without_event) {
  if (!prepare(context)) return;

  // The refill took 16,384 hits away, and without the DRAIN word the host loses them
  Results silent;
  silent.drain_preset = 16384;
  silent.drain_event = false;
  expect_rejected(context, "drain_without_event", silent, {"events"});
}

SPEC_TEST("check", check_hits_wrap_event) {
  if (!prepare(context)) return;

  // Hits start at 32,766, so the second frame wraps them and queues a WRAP word
  Results results;
  results.hits_base = 32766;
  const uint32_t hits[4] = {32767, 0, 1, 2};
  for (int i = 0; i < 4; i++) results.records[i].hits = hits[i];
  results.final_hits = 2;
  results.events = "100000005\n";
  std::string base = context.work_dir + "/check_wrap";
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [wrap: exit " << run.status << ", " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "wrap: checker exit status");
  context.equal(run.failed, 0, "wrap: failed checks");

  Results missing = results;
  missing.events = "";
  expect_rejected(context, "wrap_missing", missing, {"events"});

  Results drops = results;
  drops.events = "100080005\n";
  expect_rejected(context, "wrap_wrong_counter", drops, {"events"});

  // A WRAP that the FIFO had no room for is counted in a LOST word, and the counts still add up
  Results lost = results;
  lost.events = "400000001\n";
  base = context.work_dir + "/check_wrap_lost";
  write_stimulus(base + "/stimulus", lost);
  write_results(base + "/results", lost);
  run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [wrap_lost: exit " << run.status << ", " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "wrap_lost: checker exit status");
  context.equal(run.failed, 0, "wrap_lost: failed checks");

  // A LOST word must count exactly the events missing from the log
  Results extra = results;
  extra.events = "100000005\n400000001\n";
  expect_rejected(context, "lost_without_loss", extra, {"events"});
  Results twice = results;
  twice.events = "400000002\n";
  expect_rejected(context, "lost_counted_twice", twice, {"events"});
}

SPEC_TEST("check", check_cut_off_frame) {
  if (!prepare(context)) return;

  // An unmetered frame of 100 bytes that declares 46 must leave as 64 bytes with an inverted FCS
  std::string base = context.work_dir + "/check_cut";
  Results results;
  results.long_frame = 1;
  write_stimulus(base + "/stimulus", results);
  write_results(base + "/results", results);
  CheckRun run = run_check(context, base + "/stimulus", base + "/results");
  std::cout << " [cut: exit " << run.status << ", " << run.failed << " failed]" << std::flush;
  context.equal(run.status, 0, "cut: checker exit status");
  context.equal(run.failed, 0, "cut: failed checks");

  Results whole;
  whole.long_frame = 2;
  expect_rejected(context, "cut_sent_whole", whole, {"transmit"});

  Results good_fcs;
  good_fcs.long_frame = 3;
  expect_rejected(context, "cut_good_fcs", good_fcs, {"transmit"});
}
