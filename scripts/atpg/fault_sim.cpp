// ============================================================================
// fault_sim.cpp : 64-pattern stuck-at fault simulator of the test view
// ============================================================================
#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

using Word = uint64_t;
constexpr Word ALL = ~Word(0);

enum Op { AND = 0, OR = 1, XOR = 2, NOT = 3, ZERO = 4, ONE = 5, BUF = 6 };

// Three-valued pair: bits known to be one, bits known to be zero
struct Value {
  Word one;
  Word zero;
  bool operator!=(const Value &other) const { return one != other.one || zero != other.zero; }
};

struct Gate {
  int output;
  int input_begin;
  int input_count;
  int program_begin;
  int program_count;
  int level;
};

struct Fault {
  int net;
  int gate;
  int pin;
  int value;
  int inject;
  int members;
  int status;   // 0 open, 1 detected by a pattern, 2 detected in shift
  int pattern;  // first detecting pattern
};

enum InputKind { FREE, STATE, HIGH, LOW, UNKNOWN, SCAN_ENABLE };

struct Input {
  int net;
  InputKind kind;
};

struct Model {
  int nets = 0;
  std::vector<Gate> gates;
  std::vector<int> gate_inputs;
  std::vector<int> program;
  std::vector<Input> inputs;
  std::vector<int> controls;  // inputs that a pattern sets
  std::vector<int> outputs;
  std::vector<char> observed;
  std::vector<int> driver;
  std::vector<int> reader_begin;
  std::vector<int> readers;
  std::vector<int> order;
  int levels = 0;
  std::vector<Fault> faults;
};

// ---- Model file ---------------------------------------------------------------

static void expect(std::istream &in, const std::string &word) {
  std::string token;
  in >> token;
  if (token != word) throw std::runtime_error("model: expected '" + word + "', read '" + token + "'");
}

static Model read_model(const std::string &path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("model: cannot open " + path);
  Model model;
  std::string line;
  std::getline(file, line);

  expect(file, "nets");
  file >> model.nets;
  int count = 0;
  expect(file, "gates");
  file >> count;
  model.gates.resize(count);
  for (auto &gate : model.gates) {
    expect(file, "g");
    int inputs = 0;
    file >> gate.output >> inputs;
    gate.input_begin = model.gate_inputs.size();
    gate.input_count = inputs;
    for (int i = 0; i < inputs; i++) {
      int net;
      file >> net;
      model.gate_inputs.push_back(net);
    }
    int ops = 0;
    file >> ops;
    gate.program_begin = model.program.size();
    gate.program_count = ops;
    if (inputs + ops > 64) throw std::runtime_error("model: gate program longer than 64 steps");
    for (int i = 0; i < 3 * ops; i++) {
      int item;
      file >> item;
      model.program.push_back(item);
    }
  }

  expect(file, "inputs");
  file >> count;
  for (int i = 0; i < count; i++) {
    expect(file, "i");
    Input input;
    std::string kind;
    file >> input.net >> kind;
    if (kind == "free") input.kind = FREE;
    else if (kind == "state") input.kind = STATE;
    else if (kind == "one") input.kind = HIGH;
    else if (kind == "zero") input.kind = LOW;
    else if (kind == "x") input.kind = UNKNOWN;
    else if (kind == "scan_enable") input.kind = SCAN_ENABLE;
    else throw std::runtime_error("model: unknown input kind " + kind);
    if (input.kind == FREE || input.kind == STATE) model.controls.push_back(i);
    model.inputs.push_back(input);
  }

  expect(file, "outputs");
  file >> count;
  model.observed.assign(model.nets, 0);
  for (int i = 0; i < count; i++) {
    expect(file, "o");
    int net, observed;
    file >> net >> observed;
    model.outputs.push_back(net);
    model.observed[net] = observed;
  }

  expect(file, "faults");
  file >> count;
  for (int i = 0; i < count; i++) {
    expect(file, "f");
    Fault fault{};
    file >> fault.net >> fault.gate >> fault.pin >> fault.value >> fault.inject >> fault.members;
    fault.pattern = -1;
    model.faults.push_back(fault);
  }
  if (!file) throw std::runtime_error("model: " + path + " ends early");
  return model;
}

// ---- Levels and readers ---------------------------------------------------------

static void levelize(Model &model) {
  model.driver.assign(model.nets, -1);
  for (size_t g = 0; g < model.gates.size(); g++) {
    if (model.driver[model.gates[g].output] >= 0) throw std::runtime_error("model: net with two drivers");
    model.driver[model.gates[g].output] = g;
  }
  std::vector<int> pending(model.gates.size(), 0);
  std::vector<std::vector<int>> fanout(model.nets);
  for (size_t g = 0; g < model.gates.size(); g++) {
    const Gate &gate = model.gates[g];
    for (int i = 0; i < gate.input_count; i++) {
      int net = model.gate_inputs[gate.input_begin + i];
      fanout[net].push_back(g);
      if (model.driver[net] >= 0) pending[g]++;
    }
  }
  std::vector<int> ready;
  for (size_t g = 0; g < model.gates.size(); g++) {
    model.gates[g].level = 0;
    if (pending[g] == 0) ready.push_back(g);
  }
  while (!ready.empty()) {
    int g = ready.back();
    ready.pop_back();
    model.order.push_back(g);
    for (int reader : fanout[model.gates[g].output]) {
      model.gates[reader].level = std::max(model.gates[reader].level, model.gates[g].level + 1);
      if (--pending[reader] == 0) ready.push_back(reader);
    }
  }
  if (model.order.size() != model.gates.size()) throw std::runtime_error("model: combinational loop");
  std::stable_sort(model.order.begin(), model.order.end(),
                   [&](int a, int b) { return model.gates[a].level < model.gates[b].level; });
  for (const Gate &gate : model.gates) model.levels = std::max(model.levels, gate.level + 1);

  model.reader_begin.assign(model.nets + 1, 0);
  for (int net = 0; net < model.nets; net++) model.reader_begin[net + 1] = model.reader_begin[net] + fanout[net].size();
  for (int net = 0; net < model.nets; net++)
    for (int g : fanout[net]) model.readers.push_back(g);
}

// ---- Evaluation ---------------------------------------------------------------------

struct Simulator {
  const Model &model;
  std::vector<Value> good;
  std::vector<Value> faulty;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<std::vector<int>> buckets;
  uint32_t epoch = 0;
  Value registers[64];

  explicit Simulator(const Model &m)
      : model(m), good(m.nets), faulty(m.nets), stamp(m.nets, 0), queued(m.gates.size(), 0), buckets(m.levels) {}

  Value fetch(int net, bool use_fault) const {
    return use_fault && stamp[net] == epoch ? faulty[net] : good[net];
  }

  // force_pin >= 0 holds that input at force_value
  Value evaluate(int g, bool use_fault, int force_pin, Value force_value) {
    const Gate &gate = model.gates[g];
    for (int i = 0; i < gate.input_count; i++) {
      registers[i] = i == force_pin ? force_value : fetch(model.gate_inputs[gate.input_begin + i], use_fault);
    }
    int next = gate.input_count;
    const int *ops = &model.program[gate.program_begin];
    for (int k = 0; k < gate.program_count; k++, next++) {
      const Value &a = registers[ops[3 * k + 1]];
      const Value &b = registers[ops[3 * k + 2]];
      Value &out = registers[next];
      switch (ops[3 * k]) {
        case AND: out = {a.one & b.one, a.zero | b.zero}; break;
        case OR: out = {a.one | b.one, a.zero & b.zero}; break;
        case XOR: out = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)}; break;
        case NOT: out = {a.zero, a.one}; break;
        case ZERO: out = {0, ALL}; break;
        case ONE: out = {ALL, 0}; break;
        default: out = a; break;
      }
    }
    return registers[next - 1];
  }

  void simulate_good(const std::vector<Word> &control_words, int scan_enable) {
    for (size_t i = 0, c = 0; i < model.inputs.size(); i++) {
      const Input &input = model.inputs[i];
      Value value{0, 0};
      switch (input.kind) {
        case FREE:
        case STATE: value = {control_words[c], ~control_words[c]}; c++; break;
        case HIGH: value = {ALL, 0}; break;
        case LOW: value = {0, ALL}; break;
        case UNKNOWN: value = {0, 0}; break;
        case SCAN_ENABLE: value = scan_enable ? Value{ALL, 0} : Value{0, ALL}; break;
      }
      good[input.net] = value;
    }
    for (int g : model.order) good[model.gates[g].output] = evaluate(g, false, -1, {0, 0});
  }

  static Word differ(const Value &a, const Value &b) { return (a.one & b.zero) | (a.zero & b.one); }

  // Bits of the live patterns that detect the fault, 0 if none
  Word detect(const Fault &fault, Word live) {
    epoch++;
    Value forced = fault.inject ? Value{ALL, 0} : Value{0, ALL};
    int first_level = model.levels;
    int last_level = -1;
    Word found = 0;

    auto set_net = [&](int net, const Value &value) {
      faulty[net] = value;
      stamp[net] = epoch;
      if (model.observed[net]) found |= differ(good[net], value) & live;
      for (int r = model.reader_begin[net]; r < model.reader_begin[net + 1]; r++) {
        int reader = model.readers[r];
        if (queued[reader] == epoch) continue;
        queued[reader] = epoch;
        int level = model.gates[reader].level;
        buckets[level].push_back(reader);
        first_level = std::min(first_level, level);
        last_level = std::max(last_level, level);
      }
    };

    if (fault.gate < 0) {
      if ((differ(good[fault.net], forced) & live) == 0) return 0;
      set_net(fault.net, forced);
    } else {
      const Gate &gate = model.gates[fault.gate];
      if ((differ(good[fault.net], forced) & live) == 0) return 0;
      Value out = evaluate(fault.gate, false, fault.pin, forced);
      if (!(out != good[gate.output])) return 0;
      set_net(gate.output, out);
    }

    for (int level = first_level; level <= last_level && !found; level++) {
      std::vector<int> &bucket = buckets[level];
      for (size_t k = 0; k < bucket.size() && !found; k++) {
        int g = bucket[k];
        Value out = evaluate(g, true, -1, {0, 0});
        int net = model.gates[g].output;
        if (out != good[net]) set_net(net, out);
      }
    }
    for (int level = first_level; level <= last_level; level++) buckets[level].clear();
    return found;
  }
};

// ---- Patterns ---------------------------------------------------------------------------

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  }
};

using Pattern = std::vector<uint8_t>;

static std::vector<Word> pack(const Model &model, const std::vector<Pattern> &patterns, size_t begin, Word &live) {
  std::vector<Word> words(model.controls.size(), 0);
  live = 0;
  for (size_t p = begin; p < patterns.size() && p < begin + 64; p++) {
    live |= Word(1) << (p - begin);
    for (size_t c = 0; c < model.controls.size(); c++)
      if (patterns[p][c]) words[c] |= Word(1) << (p - begin);
  }
  return words;
}

struct Session {
  Model model;
  Simulator simulator;
  std::vector<Pattern> patterns;

  explicit Session(Model m) : model(std::move(m)), simulator(model) {}

  // Simulates patterns[begin, begin + 64) on every open fault, marks the
  // faults found and returns which of the patterns found a fault first.
  Word run_block(size_t begin, int status, int scan_enable, int &found) {
    Word live = 0;
    std::vector<Word> words = pack(model, patterns, begin, live);
    simulator.simulate_good(words, scan_enable);
    Word useful = 0;
    found = 0;
    for (size_t f = 0; f < model.faults.size(); f++) {
      Fault &fault = model.faults[f];
      if (fault.status != 0) continue;
      Word bits = simulator.detect(fault, live);
      if (!bits) continue;
      int bit = __builtin_ctzll(bits);
      fault.status = status;
      fault.pattern = status == 1 ? int(begin) + bit : -1;
      useful |= Word(1) << bit;
      found++;
    }
    return useful;
  }

  // Keeps only the patterns that found a fault first, and renumbers them
  void keep(const std::vector<char> &useful) {
    std::vector<int> number(patterns.size(), -1);
    std::vector<Pattern> kept;
    for (size_t p = 0; p < patterns.size(); p++) {
      if (useful[p]) {
        number[p] = kept.size();
        kept.push_back(std::move(patterns[p]));
      }
    }
    patterns = std::move(kept);
    for (Fault &fault : model.faults)
      if (fault.status == 1 && fault.pattern >= 0) fault.pattern = number[fault.pattern];
  }

  Pattern random_pattern(Random &random) {
    Pattern pattern(model.controls.size());
    for (auto &bit : pattern) bit = random.next() >> 63;
    return pattern;
  }

  std::string random_phase(int limit, int stall, int threshold, uint64_t seed) {
    Random random(seed);
    int quiet = 0;
    int total = 0;
    size_t first = patterns.size();
    std::vector<char> useful(patterns.size(), 1);
    int drawn = 0;
    while (drawn < limit && quiet < stall) {
      size_t begin = patterns.size();
      for (int k = 0; k < 64; k++) patterns.push_back(random_pattern(random));
      drawn += 64;
      int found = 0;
      Word bits = run_block(begin, 1, 0, found);
      for (int k = 0; k < 64; k++) useful.push_back((bits >> k) & 1);
      total += found;
      quiet = found < threshold ? quiet + 1 : 0;
    }
    keep(useful);
    std::ostringstream reply;
    reply << "ok random drawn=" << drawn << " detected=" << total << " kept=" << patterns.size() - first;
    return reply.str();
  }

  std::string cube_phase(const std::string &path, uint64_t seed) {
    std::ifstream file(path);
    if (!file) return "error cannot open " + path;
    Random random(seed);
    std::vector<int> targets;
    size_t first = patterns.size();
    std::string line;
    while (std::getline(file, line)) {
      if (line.empty()) continue;
      std::istringstream fields(line);
      std::string target_list;
      int count;
      fields >> target_list >> count;
      std::istringstream target_fields(target_list);
      for (std::string item; std::getline(target_fields, item, ',');) targets.push_back(std::stoi(item));
      Pattern pattern = random_pattern(random);
      for (int k = 0; k < count; k++) {
        int control, value;
        fields >> control >> value;
        pattern[control] = value;
      }
      if (!fields) return "error unparsed cube line in " + path;
      patterns.push_back(std::move(pattern));
    }
    std::vector<char> useful(first, 1);
    int total = 0;
    for (size_t begin = first; begin < patterns.size(); begin += 64) {
      int found = 0;
      Word bits = run_block(begin, 1, 0, found);
      for (size_t k = 0; k < 64 && begin + k < patterns.size(); k++) useful.push_back((bits >> k) & 1);
      total += found;
    }
    std::vector<int> missed;
    for (int target : targets)
      if (model.faults[target].status != 1) missed.push_back(target);
    size_t cubes = patterns.size() - first;
    keep(useful);
    std::ostringstream reply;
    reply << "ok cubes=" << cubes << " targets=" << targets.size() << " detected=" << total << " kept=" << patterns.size() - first
          << " missed=" << missed.size();
    for (int target : missed) reply << " " << target;
    return reply.str();
  }

  std::string shift_phase(int blocks, uint64_t seed) {
    Random random(seed);
    std::vector<Pattern> saved = std::move(patterns);
    patterns.clear();
    int total = 0;
    for (int b = 0; b < blocks; b++) {
      patterns.clear();
      for (int k = 0; k < 64; k++) patterns.push_back(random_pattern(random));
      int found = 0;
      run_block(0, 2, 1, found);
      total += found;
    }
    patterns = std::move(saved);
    return "ok shift detected=" + std::to_string(total);
  }

  // Reverse-order compaction: a pattern is kept when, simulated after every
  // later one, it still finds a fault first
  std::string compact() {
    size_t before = patterns.size();
    for (Fault &fault : model.faults)
      if (fault.status == 1) fault.status = 0, fault.pattern = -1;
    std::reverse(patterns.begin(), patterns.end());
    std::vector<char> useful;
    for (size_t begin = 0; begin < patterns.size(); begin += 64) {
      int found = 0;
      Word bits = run_block(begin, 1, 0, found);
      for (size_t k = 0; k < 64 && begin + k < patterns.size(); k++) useful.push_back((bits >> k) & 1);
    }
    keep(useful);
    std::reverse(patterns.begin(), patterns.end());
    for (Fault &fault : model.faults)
      if (fault.status == 1) fault.pattern = patterns.size() - 1 - fault.pattern;
    return "ok compact before=" + std::to_string(before) + " after=" + std::to_string(patterns.size());
  }

  std::string write_status(const std::string &path) {
    std::ofstream file(path);
    for (size_t f = 0; f < model.faults.size(); f++)
      file << f << " " << model.faults[f].status << " " << model.faults[f].pattern << "\n";
    return file ? "ok status" : "error cannot write " + path;
  }

  std::string write_patterns(const std::string &path) {
    std::ofstream file(path);
    for (const Pattern &pattern : patterns) {
      std::string text(pattern.size(), '0');
      for (size_t c = 0; c < pattern.size(); c++) text[c] = pattern[c] ? '1' : '0';
      file << text << "\n";
    }
    return file ? "ok patterns=" + std::to_string(patterns.size()) : "error cannot write " + path;
  }

  // Good-machine values of every observed net for the last patterns, which
  // compaction credits with the most faults
  std::string write_responses(const std::string &path, size_t count) {
    std::ofstream file(path);
    count = std::min(count, patterns.size());
    for (size_t begin = patterns.size() - count; begin < patterns.size(); begin += 64) {
      Word live = 0;
      std::vector<Word> words = pack(model, patterns, begin, live);
      simulator.simulate_good(words, 0);
      for (size_t k = 0; k < 64 && begin + k < patterns.size(); k++) {
        std::string text(model.outputs.size(), 'x');
        for (size_t o = 0; o < model.outputs.size(); o++) {
          const Value &value = simulator.good[model.outputs[o]];
          if (!model.observed[model.outputs[o]]) continue;
          if ((value.one >> k) & 1) text[o] = '1';
          else if ((value.zero >> k) & 1) text[o] = '0';
        }
        file << text << "\n";
      }
    }
    return file ? "ok responses=" + std::to_string(count) : "error cannot write " + path;
  }

  std::string load_patterns(const std::string &path) {
    std::ifstream file(path);
    if (!file) return "error cannot open " + path;
    patterns.clear();
    std::string line;
    while (std::getline(file, line)) {
      if (line.size() != model.controls.size()) return "error pattern of the wrong width in " + path;
      Pattern pattern(line.size());
      for (size_t c = 0; c < line.size(); c++) pattern[c] = line[c] == '1';
      patterns.push_back(std::move(pattern));
    }
    return "ok loaded=" + std::to_string(patterns.size());
  }

  std::string grade() {
    for (Fault &fault : model.faults)
      if (fault.status == 1) fault.status = 0, fault.pattern = -1;
    int total = 0;
    for (size_t begin = 0; begin < patterns.size(); begin += 64) {
      int found = 0;
      run_block(begin, 1, 0, found);
      total += found;
    }
    return "ok grade detected=" + std::to_string(total);
  }
};

int main(int argc, char **argv) {
  if (argc != 2) {
    std::cerr << "usage: fault_sim MODEL, then commands on standard input\n";
    return 2;
  }
  try {
    auto start = std::chrono::steady_clock::now();
    Model model = read_model(argv[1]);
    levelize(model);
    Session session(std::move(model));
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::cout << "ok model gates=" << session.model.gates.size() << " faults=" << session.model.faults.size()
              << " levels=" << session.model.levels << " controls=" << session.model.controls.size()
              << " seconds=" << seconds << std::endl;

    std::string line;
    while (std::getline(std::cin, line)) {
      std::istringstream fields(line);
      std::string command;
      fields >> command;
      std::string reply;
      start = std::chrono::steady_clock::now();
      if (command == "random") {
        int limit, stall, threshold;
        uint64_t seed;
        fields >> limit >> stall >> threshold >> seed;
        reply = session.random_phase(limit, stall, threshold, seed);
      } else if (command == "cubes") {
        std::string path;
        uint64_t seed;
        fields >> path >> seed;
        reply = session.cube_phase(path, seed);
      } else if (command == "shift") {
        int blocks;
        uint64_t seed;
        fields >> blocks >> seed;
        reply = session.shift_phase(blocks, seed);
      } else if (command == "compact") {
        reply = session.compact();
      } else if (command == "grade") {
        reply = session.grade();
      } else if (command == "status") {
        std::string path;
        fields >> path;
        reply = session.write_status(path);
      } else if (command == "patterns") {
        std::string path;
        fields >> path;
        reply = session.write_patterns(path);
      } else if (command == "load") {
        std::string path;
        fields >> path;
        reply = session.load_patterns(path);
      } else if (command == "responses") {
        std::string path;
        size_t count;
        fields >> path >> count;
        reply = session.write_responses(path, count);
      } else if (command == "quit") {
        std::cout << "ok quit" << std::endl;
        return 0;
      } else {
        reply = "error unknown command " + command;
      }
      seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      std::cout << reply << " seconds=" << seconds << std::endl;
    }
  } catch (const std::exception &error) {
    std::cout << "error " << error.what() << std::endl;
    return 1;
  }
  return 0;
}
