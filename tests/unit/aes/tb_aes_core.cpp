// AES core unit bench
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <vector>

#include "Vmee_aes_core.h"
#include "verilated.h"

#include "aes_model.h"

namespace {

#ifndef ROUND_UNITS
#define ROUND_UNITS 3
#endif

constexpr int kUnits = ROUND_UNITS;

struct Key {
  Block aes{};
  uint64_t hash = 0;
};

struct Job {
  int port = 0;
  bool write = false;
  bool record = false;
  int tag = 0;
  int key_id = 0;
  uint64_t major = 0;
  int minor = 0;
  uint64_t addr = 0;
  Block expect[5];
  uint64_t hash = 0;
  unsigned received = 0;
  long long presented = -1;
  long long done = -1;
  long long block_cycle[5] = {-1, -1, -1, -1, -1};
  int block_lane[5] = {-1, -1, -1, -1, -1};

  unsigned wanted() const { return record ? 0x10u : 0x1fu; }
};

Block input_block(const Job& job, int block) {
  int kind = job.record ? 2 : (block == 4 ? 1 : 0);
  int number = (block == 4) ? 0 : block;
  uint64_t high = job.major;
  uint64_t low = (static_cast<uint64_t>(job.minor) << 56) | (job.addr << 22) |
                 (static_cast<uint64_t>(kind) << 20) | (static_cast<uint64_t>(number) << 18);
  Block result;
  for (int i = 0; i < 8; i++) {
    result[i] = static_cast<uint8_t>(high >> (56 - 8 * i));
    result[8 + i] = static_cast<uint8_t>(low >> (56 - 8 * i));
  }
  return result;
}

class Bench {
 public:
  explicit Bench(unsigned seed) : random_(seed) {
    top_ = std::make_unique<Vmee_aes_core>();
    top_->clk = 0;
    top_->rst_n = 0;
    clear_inputs();
    top_->eval();
  }

  std::mt19937& random() { return random_; }
  long long now() const { return cycle_; }
  int errors() const { return errors_; }
  Vmee_aes_core& top() { return *top_; }

  void error(const char* text) {
    errors_++;
    if (errors_ <= 20) std::printf("ERROR cycle %lld: %s\n", cycle_, text);
  }

  // apply a reset of the given length and forget every job
  void reset(int cycles) {
    top_->rst_n = 0;
    for (int i = 0; i < cycles; i++) {
      begin_cycle();
      end_cycle();
    }
    top_->rst_n = 1;
    jobs_.clear();
    a_pipe_.clear();
    pending_b_.reset();
    pending_write_ = false;
    for (auto& count : key_users_) count = 0;
  }

  void begin_cycle() {
    clear_inputs();
    top_->clk = 0;
    top_->eval();
  }

  bool ja_ready() const { return top_->ja_ready; }
  bool jb_free() const { return !pending_b_; }
  bool write_free() const { return !pending_write_; }
  bool idle_all() const { return jobs_.empty() && a_pipe_.empty() && !pending_b_ && !pending_write_; }
  int key_users(int id) const { return key_users_[id]; }
  bool locked(int id) const { return pending_write_ && write_id_ == id; }

  std::shared_ptr<Job> make_job(int port, bool write, bool record, int key_id) {
    auto job = std::make_shared<Job>();
    job->port = port;
    job->write = write;
    job->record = record;
    job->key_id = key_id;
    job->major = (static_cast<uint64_t>(random_()) << 32) | random_();
    job->minor = static_cast<int>(random_() % 128);
    job->addr = ((static_cast<uint64_t>(random_()) << 32) | random_()) & ((1ull << 34) - 1);
    job->tag = free_tag(port);
    const Key& key = keys_[key_id];
    for (int b = 0; b < 5; b++) {
      if (job->record && b != 4) continue;
      job->expect[b] = aes_model::encrypt(key.aes, input_block(*job, job->record ? 0 : b));
    }
    job->hash = key.hash;
    return job;
  }

  // start a port A job in dispatch cycle 0, to be presented three cycles later
  bool issue_a(const std::shared_ptr<Job>& job, int prefetch_id) {
    if (!top_->ja_ready || prefetch_issued_) return false;
    top_->key_rd_valid = 1;
    top_->key_rd_id = prefetch_id;
    prefetch_issued_ = true;
    a_pipe_.push_back({cycle_ + 3, job});
    register_job(job);
    return true;
  }

  void offer_b(const std::shared_ptr<Job>& job) {
    pending_b_ = job;
    register_job(job);
  }

  void offer_write(int id, const Key& key) {
    pending_write_ = true;
    write_id_ = id;
    write_key_ = key;
  }

  void end_cycle() {
    std::shared_ptr<Job> presented;
    if (!a_pipe_.empty() && a_pipe_.front().first == cycle_) {
      presented = a_pipe_.front().second;
      a_pipe_.pop_front();
      top_->ja_valid = 1;
      top_->ja_kind = presented->record ? 2 : 0;
      top_->ja_write = presented->write;
      top_->ja_tag = presented->tag;
      top_->ja_key = presented->key_id;
      top_->ja_major = presented->major;
      top_->ja_minor = presented->minor;
      top_->ja_addr = presented->addr;
      presented->presented = cycle_;
    }
    if (pending_b_) {
      top_->jb_valid = 1;
      top_->jb_kind = pending_b_->record ? 2 : 0;
      top_->jb_tag = pending_b_->tag;
      top_->jb_key = pending_b_->key_id;
      top_->jb_major = pending_b_->major;
      top_->jb_minor = pending_b_->minor;
      top_->jb_addr = pending_b_->addr;
    }
    if (pending_write_) {
      top_->kw_valid = 1;
      top_->kw_id = write_id_;
      for (int w = 0; w < 8; w++) top_->kw_data[w] = 0;
      for (int i = 0; i < 128; i++) {
        int byte = (127 - i) / 8;
        if ((write_key_.aes[byte] >> (i % 8)) & 1) top_->kw_data[i / 32] |= 1u << (i % 32);
      }
      top_->kw_data[4] = static_cast<uint32_t>(write_key_.hash);
      top_->kw_data[5] = static_cast<uint32_t>(write_key_.hash >> 32);
    }
    top_->clk = 0;
    top_->eval();

    if (top_->rst_n) check_results();

    if (pending_b_ && top_->jb_ready) {
      pending_b_->presented = cycle_;
      pending_b_.reset();
    }
    bool write_done = pending_write_ && top_->kw_ready;

    top_->clk = 1;
    top_->eval();
    cycle_++;
    prefetch_issued_ = false;

    if (write_done) {
      pending_write_ = false;
      keys_[write_id_] = write_key_;
    }
  }

  void step() {
    begin_cycle();
    end_cycle();
  }

  // run until every job has finished and the core is idle
  bool drain(int limit) {
    for (int i = 0; i < limit; i++) {
      if (idle_all() && top_->idle) return true;
      step();
    }
    error("drain timed out");
    return false;
  }

  std::vector<std::shared_ptr<Job>> finished;

 private:
  void clear_inputs() {
    top_->key_rd_valid = 0;
    top_->key_rd_id = 0;
    top_->ja_valid = 0;
    top_->ja_kind = 0;
    top_->ja_write = 0;
    top_->ja_tag = 0;
    top_->ja_key = 0;
    top_->ja_major = 0;
    top_->ja_minor = 0;
    top_->ja_addr = 0;
    top_->jb_valid = 0;
    top_->jb_kind = 0;
    top_->jb_tag = 0;
    top_->jb_key = 0;
    top_->jb_major = 0;
    top_->jb_minor = 0;
    top_->jb_addr = 0;
    top_->kw_valid = 0;
    top_->kw_id = 0;
    for (int w = 0; w < 8; w++) top_->kw_data[w] = 0;
  }

  int free_tag(int port) {
    for (int t = 0; t < 64; t++) {
      int tag = (next_tag_[port] + t) % 64;
      if (!jobs_.count(port * 64 + tag)) {
        next_tag_[port] = tag + 1;
        return tag;
      }
    }
    error("no free tag");
    return 0;
  }

  void register_job(const std::shared_ptr<Job>& job) {
    jobs_[job->port * 64 + job->tag] = job;
    key_users_[job->key_id]++;
  }

  void check_results() {
    unsigned blocks_seen = 0;
    for (int u = 0; u < kUnits; u++) {
      if (!((top_->res_valid >> u) & 1)) continue;
      int port = (top_->res_port >> u) & 1;
      int tag = (top_->res_tag >> (6 * u)) & 63;
      int block = (top_->res_block >> (3 * u)) & 7;
      if (block > 4) {
        error("block number out of range");
        continue;
      }
      if (blocks_seen & (1u << block)) error("two lanes carry one block number in a cycle");
      blocks_seen |= 1u << block;
      auto found = jobs_.find(port * 64 + tag);
      if (found == jobs_.end()) {
        error("result for no job");
        continue;
      }
      Job& job = *found->second;
      if (!(job.wanted() & (1u << block)) || (job.received & (1u << block))) {
        error("unexpected or repeated block");
        continue;
      }
      Block data;
      for (int n = 0; n < 16; n++) {
        uint8_t value = 0;
        for (int bit = 0; bit < 8; bit++) {
          int index = 128 * u + 127 - 8 * n - (7 - bit);
          if ((top_->res_data[index / 32] >> (index % 32)) & 1) value |= static_cast<uint8_t>(1u << bit);
        }
        data[n] = value;
      }
      uint64_t hash = (static_cast<uint64_t>(top_->res_hkey[2 * u + 1]) << 32) | top_->res_hkey[2 * u];
      if (data != job.expect[block]) {
        std::printf("  port %d tag %d block %d key %d\n", port, tag, block, job.key_id);
        error("wrong AES output");
      }
      if (hash != job.hash) error("wrong hash key");
      job.received |= 1u << block;
      job.block_cycle[block] = cycle_;
      job.block_lane[block] = u;
      if (job.received == job.wanted()) {
        job.done = cycle_;
        key_users_[job.key_id]--;
        finished.push_back(found->second);
        jobs_.erase(found);
      }
    }
  }

  std::unique_ptr<Vmee_aes_core> top_;
  std::mt19937 random_;
  long long cycle_ = 0;
  int errors_ = 0;
  bool prefetch_issued_ = false;
  std::map<int, std::shared_ptr<Job>> jobs_;
  std::deque<std::pair<long long, std::shared_ptr<Job>>> a_pipe_;
  std::shared_ptr<Job> pending_b_;
  bool pending_write_ = false;
  int write_id_ = 0;
  Key write_key_;
  Key keys_[64];
  int key_users_[64] = {};
  int next_tag_[2] = {0, 0};
};

Key random_key(std::mt19937& random) {
  Key key;
  for (auto& byte : key.aes) byte = static_cast<uint8_t>(random());
  key.hash = (static_cast<uint64_t>(random()) << 32) | random();
  return key;
}

// write one key through the key write port and wait for it
void write_key(Bench& bench, int id, const Key& key) {
  bench.offer_write(id, key);
  for (int i = 0; i < 100 && !bench.write_free(); i++) bench.step();
  if (!bench.write_free()) bench.error("key write not accepted");
}

// A line on an idle engine fills the even slots, then the odd slots, then the next batch.
long long idle_cycle(int block) {
  int phase = block / kUnits;
  return 24 + phase % 2 + 20 * (phase / 2);
}

// A job ranks with the reads from the odd phase of its sixteenth batch (cycle 321), its 5 blocks and the 15 of the
// three jobs ahead fill whole phases from there, and the last block leaves 21 cycles after its phase is filled.
long long wait_bound() {
  int phases = (20 + kUnits - 1) / kUnits;
  return 320 + 20 * (phases / 2) + phases % 2 + 21;
}

int check_known_answer() {
  Block key, plain, expect;
  for (int i = 0; i < 16; i++) {
    key[i] = static_cast<uint8_t>(i);
    plain[i] = static_cast<uint8_t>(0x11 * i);
  }
  const uint8_t cipher[16] = {0x69, 0xc4, 0xe0, 0xd8, 0x6a, 0x7b, 0x04, 0x30,
                              0xd8, 0xcd, 0xb7, 0x80, 0x70, 0xb4, 0xc5, 0x5a};
  for (int i = 0; i < 16; i++) expect[i] = cipher[i];
  return aes_model::encrypt(key, plain) == expect ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int failures = 0;
  int passes = 0;
  auto report = [&](const char* name, bool ok) {
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", name);
    if (ok) {
      passes++;
    } else {
      failures++;
    }
  };

  std::printf("checking the model against the FIPS-197 C.1 vector\n");
  report("model_known_answer", check_known_answer() == 0);

  Bench bench(12345);
  bench.reset(8);

  // load every key ID
  std::printf("writing 64 keys\n");
  int start_errors = bench.errors();
  for (int id = 0; id < 64; id++) write_key(bench, id, random_key(bench.random()));
  bench.step();
  bool all_valid = bench.top().key_valid == ~0ull;
  report("key_write", all_valid && bench.errors() == start_errors);

  // check keystream block 0 of a zero counter and address under the zero key
  std::printf("known answer through the core\n");
  start_errors = bench.errors();
  {
    const uint8_t zero_cipher[16] = {0x66, 0xe9, 0x4b, 0xd4, 0xef, 0x8a, 0x2c, 0x3b,
                                     0x88, 0x4c, 0xfa, 0x59, 0xca, 0x34, 0x2b, 0x2e};
    write_key(bench, 63, Key{});
    auto job = bench.make_job(0, false, false, 63);
    job->major = 0;
    job->minor = 0;
    job->addr = 0;
    for (int b = 0; b < 5; b++) job->expect[b] = aes_model::encrypt(Block{}, input_block(*job, b));
    for (int i = 0; i < 16; i++) {
      if (job->expect[0][i] != zero_cipher[i]) bench.error("model disagrees with the zero-key vector");
      job->expect[0][i] = zero_cipher[i];
    }
    bench.finished.clear();
    bench.begin_cycle();
    bench.issue_a(job, 63);
    bench.end_cycle();
    bench.drain(200);
    if (bench.finished.size() != 1) bench.error("known-answer job did not finish");
    write_key(bench, 63, random_key(bench.random()));
  }
  report("core_known_answer", bench.errors() == start_errors);

  // measure the latency of an idle engine
  std::printf("latency on an idle engine\n");
  start_errors = bench.errors();
  {
    int late = 0;
    for (int n = 0; n < 16; n++) {
      bench.finished.clear();
      auto job = bench.make_job(0, n % 4 == 3, false, 1 + static_cast<int>(bench.random()() % 63));
      bench.begin_cycle();
      long long cycle0 = bench.now();
      if (!bench.issue_a(job, job->key_id)) bench.error("ja_ready low on an idle engine");
      bench.end_cycle();
      bench.drain(200);
      for (int b = 0; b < 5; b++) {
        long long expected = cycle0 + idle_cycle(b);
        int lane = b % kUnits;
        if (job->block_cycle[b] != expected || job->block_lane[b] != lane) late++;
      }
      if (n == 0) {
        std::printf("  blocks 0..4 at cycles %lld %lld %lld %lld %lld after the prefetch\n",
                    job->block_cycle[0] - cycle0, job->block_cycle[1] - cycle0, job->block_cycle[2] - cycle0,
                    job->block_cycle[3] - cycle0, job->block_cycle[4] - cycle0);
      }
      for (int i = 0; i < 7; i++) bench.step();
    }
    if (late) bench.error("latency contract missed");
  }
  report("latency", bench.errors() == start_errors);

  // run random jobs on both ports with key writes between them
  std::printf("random jobs on both ports with key writes\n");
  start_errors = bench.errors();
  bench.finished.clear();
  {
    int issued = 0;
    int writes = 0;
    for (int n = 0; n < 12000; n++) {
      bench.begin_cycle();
      auto& random = bench.random();
      if (random() % 100 < 12 && bench.ja_ready()) {
        int id = 1 + static_cast<int>(random() % 63);
        bool mismatch = random() % 5 == 0;
        int prefetch = mismatch ? 1 + static_cast<int>(random() % 63) : id;
        if (!bench.locked(id)) {
          auto job = bench.make_job(0, random() % 2, false, id);
          if (bench.issue_a(job, prefetch)) issued++;
        }
      }
      if (bench.jb_free() && random() % 100 < 6) {
        int id = random() % 3 == 0 ? 0 : static_cast<int>(random() % 64);
        if (!bench.locked(id)) {
          bench.offer_b(bench.make_job(1, false, random() % 2, id));
          issued++;
        }
      }
      if (bench.write_free() && random() % 100 < 3) {
        int id = static_cast<int>(random() % 64);
        if (bench.key_users(id) == 0) {
          bench.offer_write(id, random_key(random));
          writes++;
        }
      }
      bench.end_cycle();
    }
    bench.drain(2000);
    std::printf("  %d jobs, %d key writes, %zu finished\n", issued, writes, bench.finished.size());
    if (static_cast<int>(bench.finished.size()) != issued) bench.error("jobs lost");
  }
  report("random_jobs", bench.errors() == start_errors);

  // check that a key write reaches the next port B job of that ID
  std::printf("key write after a prefetch of the same ID\n");
  start_errors = bench.errors();
  {
    auto job = bench.make_job(0, false, false, 5);
    bench.begin_cycle();
    bench.issue_a(job, 5);
    bench.end_cycle();
    bench.drain(200);
    write_key(bench, 5, random_key(bench.random()));
    bench.finished.clear();
    bench.begin_cycle();
    bench.offer_b(bench.make_job(1, false, false, 5));
    bench.end_cycle();
    bench.drain(200);
    if (bench.finished.size() != 1) bench.error("port B job did not finish");
  }
  report("key_rewrite", bench.errors() == start_errors);

  // measure the sustained rate with a job issued whenever ja_ready allows
  for (int mix = 0; mix < 2; mix++) {
    std::printf("sustained rate, %s\n", mix ? "reads and writes mixed" : "reads only");
    start_errors = bench.errors();
    bench.finished.clear();
    const int lines = 600;
    int issued = 0;
    while (issued < lines) {
      bench.begin_cycle();
      auto& random = bench.random();
      if (bench.ja_ready()) {
        int id = 1 + static_cast<int>(random() % 63);
        if (bench.issue_a(bench.make_job(0, mix && random() % 2, false, id), id)) issued++;
      }
      bench.end_cycle();
    }
    bench.drain(2000);
    const int warm = 50;
    double cycles = 0;
    if (static_cast<int>(bench.finished.size()) == lines) {
      cycles = static_cast<double>(bench.finished[lines - 1]->done - bench.finished[warm - 1]->done) / (lines - warm);
    } else {
      bench.error("rate run lost jobs");
    }
    // six slots of 20 cycles for three units give 16.7 cycles a line
    double bound = 50.0 / kUnits + 0.02;
    std::printf("  cycles per line %.2f over %d lines, bound %.2f\n", cycles, lines - warm, bound);
    report(mix ? "rate_mixed" : "rate_reads", bench.errors() == start_errors && cycles > 0 && cycles <= bound);
  }

  // keep port A full of reads, with writes and walker jobs among them
  std::printf("writes and walker jobs among back-to-back reads\n");
  start_errors = bench.errors();
  bench.finished.clear();
  {
    int issued = 0;
    int offered = 0;
    for (int n = 0; n < 8000; n++) {
      bench.begin_cycle();
      auto& random = bench.random();
      // Hold port A back while a walker job waits, as dispatch does while the walker is busy.
      if (bench.ja_ready() && bench.jb_free()) {
        int id = 1 + static_cast<int>(random() % 63);
        if (bench.issue_a(bench.make_job(0, issued % 20 == 19, false, id), id)) issued++;
      }
      if (bench.jb_free() && random() % 1000 < 3) {
        bench.offer_b(bench.make_job(1, false, random() % 2, static_cast<int>(random() % 64)));
        offered++;
      }
      bench.end_cycle();
    }
    bench.drain(2000);
    long long longest[3] = {0, 0, 0};
    for (const auto& job : bench.finished) {
      int kind = job->port ? 2 : (job->write ? 1 : 0);
      if (job->done - job->presented > longest[kind]) longest[kind] = job->done - job->presented;
    }
    std::printf("  %d port A and %d port B jobs, %zu finished\n", issued, offered, bench.finished.size());
    std::printf("  longest wait from the queue to the last block: read %lld, write %lld, port B %lld, bound %lld\n",
                longest[0], longest[1], longest[2], wait_bound());
    if (static_cast<int>(bench.finished.size()) != issued + offered) bench.error("jobs lost");
    if (longest[1] > wait_bound() || longest[2] > wait_bound()) bench.error("a job waited past the bound");
  }
  report("starvation", bench.errors() == start_errors);

  // reset in mid-traffic and serve jobs again
  std::printf("reset in mid-traffic\n");
  start_errors = bench.errors();
  {
    for (int n = 0; n < 60; n++) {
      bench.begin_cycle();
      if (bench.ja_ready()) {
        int id = 1 + static_cast<int>(bench.random()() % 63);
        bench.issue_a(bench.make_job(0, false, false, id), id);
      }
      if (bench.jb_free()) bench.offer_b(bench.make_job(1, false, true, 0));
      bench.end_cycle();
    }
    bench.reset(8);
    bench.finished.clear();
    bool quiet = true;
    for (int n = 0; n < 40; n++) {
      bench.begin_cycle();
      if (bench.top().res_valid != 0 || !bench.top().idle || !bench.top().ja_ready) quiet = false;
      bench.end_cycle();
    }
    if (!quiet) bench.error("results or busy state after reset");
    if (bench.top().key_valid != 0) bench.error("key valid bits survive reset");
    write_key(bench, 9, random_key(bench.random()));
    auto job = bench.make_job(0, false, false, 9);
    bench.begin_cycle();
    long long cycle0 = bench.now();
    bench.issue_a(job, 9);
    bench.end_cycle();
    bench.drain(200);
    if (job->block_cycle[4] != cycle0 + idle_cycle(4)) bench.error("first job after reset late or missing");
  }
  report("reset", bench.errors() == start_errors);

  std::printf("%d passed, %d failed\n", passes, failures);
  return failures == 0 ? 0 : 1;
}
