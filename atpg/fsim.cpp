// Bit-parallel stuck-at fault simulator for the scan capture model, three-valued, 64 patterns a word
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <queue>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

enum { SRC, XSRC, C0, C1, BUF, NOT, AND, OR, XOR };

// A value holds one bit for "is 1" and one for "is 0"; neither set is X.
struct Value {
    uint64_t one, zero;
};

static const uint64_t ALL = ~0ULL;

struct Model {
    std::vector<int> type, start, inputs, fanout_start, fanout;
    std::vector<int> sources, observe;
    std::vector<int> observe_index;
    int count = 0;
};

static void fail(const std::string &message) {
    std::cerr << "fsim: " << message << "\n";
    std::exit(2);
}

static Model read_model(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    Model model;
    std::string word;
    in >> word >> model.count;
    if (word != "nodes") fail("bad model header");
    model.start.push_back(0);
    for (int node = 0; node < model.count; node++) {
        int kind, width;
        in >> kind >> width;
        model.type.push_back(kind);
        for (int k = 0; k < width; k++) {
            int source;
            in >> source;
            if (source >= node) fail("model not in topological order");
            model.inputs.push_back(source);
        }
        model.start.push_back(model.inputs.size());
    }
    int size;
    in >> word >> size;
    if (word != "sources") fail("bad sources header");
    model.sources.resize(size);
    for (auto &node : model.sources) in >> node;
    in >> word >> size;
    if (word != "observe") fail("bad observe header");
    model.observe.resize(size);
    for (auto &node : model.observe) in >> node;
    if (!in) fail("truncated model");

    std::vector<int> degree(model.count, 0);
    for (int source : model.inputs) degree[source]++;
    model.fanout_start.assign(model.count + 1, 0);
    for (int node = 0; node < model.count; node++) model.fanout_start[node + 1] = model.fanout_start[node] + degree[node];
    model.fanout.resize(model.inputs.size());
    std::vector<int> fill(model.fanout_start.begin(), model.fanout_start.end() - 1);
    for (int node = 0; node < model.count; node++)
        for (int k = model.start[node]; k < model.start[node + 1]; k++) model.fanout[fill[model.inputs[k]]++] = node;
    model.observe_index.assign(model.count, -1);
    for (size_t k = 0; k < model.observe.size(); k++) model.observe_index[model.observe[k]] = k;
    return model;
}

static inline Value evaluate(const Model &model, int node, const Value *values, int forced = -1, Value forced_value = {0, 0}) {
    int begin = model.start[node], end = model.start[node + 1];
    auto in = [&](int k) { int source = model.inputs[k]; return source == forced ? forced_value : values[source]; };
    Value result;
    switch (model.type[node]) {
    case BUF: return in(begin);
    case NOT: { Value a = in(begin); return {a.zero, a.one}; }
    case AND:
        result = {ALL, 0};
        for (int k = begin; k < end; k++) { Value a = in(k); result.one &= a.one; result.zero |= a.zero; }
        return result;
    case OR:
        result = {0, ALL};
        for (int k = begin; k < end; k++) { Value a = in(k); result.one |= a.one; result.zero &= a.zero; }
        return result;
    case XOR:
        result = {0, ALL};
        for (int k = begin; k < end; k++) {
            Value a = in(k);
            result = {(result.one & a.zero) | (result.zero & a.one), (result.one & a.one) | (result.zero & a.zero)};
        }
        return result;
    case C0: return {0, ALL};
    case C1: return {ALL, 0};
    default: return values[node];
    }
}

static void good_machine(const Model &model, const std::vector<std::string> &patterns, size_t first, Value *values, uint64_t &valid) {
    valid = 0;
    for (int node = 0; node < model.count; node++) values[node] = {0, 0};
    for (size_t bit = 0; bit < 64 && first + bit < patterns.size(); bit++) valid |= 1ULL << bit;
    for (size_t k = 0; k < model.sources.size(); k++) {
        Value v = {0, 0};
        for (size_t bit = 0; bit < 64 && first + bit < patterns.size(); bit++) {
            char c = patterns[first + bit][k];
            if (c == '1') v.one |= 1ULL << bit;
            else if (c == '0') v.zero |= 1ULL << bit;
        }
        values[model.sources[k]] = v;
    }
    for (int node = 0; node < model.count; node++)
        if (model.type[node] != SRC && model.type[node] != XSRC) values[node] = evaluate(model, node, values);
}

struct Fault {
    int node, stuck;
};

// Returns the detecting pattern bits of one fault over the block held in good.
static uint64_t propagate(const Model &model, const Fault &fault, const Value *good, uint64_t valid,
                          std::vector<Value> &faulty, std::vector<int> &stamp, int mark) {
    Value injected = fault.stuck ? Value{ALL, 0} : Value{0, ALL};
    const Value &g = good[fault.node];
    if (((g.one ^ injected.one) | (g.zero ^ injected.zero)) == 0) return 0;
    std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
    uint64_t detected = 0;
    faulty[fault.node] = injected;
    stamp[fault.node] = mark;
    auto check = [&](int node) {
        if (model.observe_index[node] >= 0) {
            const Value &gv = good[node], &fv = faulty[node];
            detected |= ((gv.one & fv.zero) | (gv.zero & fv.one)) & valid;
        }
    };
    check(fault.node);
    for (int k = model.fanout_start[fault.node]; k < model.fanout_start[fault.node + 1]; k++) {
        int load = model.fanout[k];
        if (stamp[load] != mark) { stamp[load] = -mark; queue.push(load); }
    }
    while (!queue.empty()) {
        int node = queue.top();
        queue.pop();
        if (stamp[node] != -mark) continue;
        int begin = model.start[node], end = model.start[node + 1];
        Value input[16];
        int width = end - begin;
        std::vector<Value> local;
        Value *values = input;
        if (width > 16) { local.resize(width); values = local.data(); }
        for (int k = 0; k < width; k++) {
            int source = model.inputs[begin + k];
            values[k] = stamp[source] == mark ? faulty[source] : good[source];
        }
        Value result;
        switch (model.type[node]) {
        case BUF: result = values[0]; break;
        case NOT: result = {values[0].zero, values[0].one}; break;
        case AND:
            result = {ALL, 0};
            for (int k = 0; k < width; k++) { result.one &= values[k].one; result.zero |= values[k].zero; }
            break;
        case OR:
            result = {0, ALL};
            for (int k = 0; k < width; k++) { result.one |= values[k].one; result.zero &= values[k].zero; }
            break;
        case XOR:
            result = {0, ALL};
            for (int k = 0; k < width; k++)
                result = {(result.one & values[k].zero) | (result.zero & values[k].one),
                          (result.one & values[k].one) | (result.zero & values[k].zero)};
            break;
        default: result = good[node];
        }
        const Value &gv = good[node];
        if (result.one == gv.one && result.zero == gv.zero) { stamp[node] = 0; continue; }
        faulty[node] = result;
        stamp[node] = mark;
        check(node);
        for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) {
            int load = model.fanout[k];
            if (stamp[load] != mark && stamp[load] != -mark) { stamp[load] = -mark; queue.push(load); }
        }
    }
    return detected;
}

static std::vector<Fault> read_faults(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    std::string word;
    size_t count;
    in >> word >> count;
    if (word != "faults") fail("bad faults header");
    std::vector<Fault> faults(count);
    for (auto &fault : faults) in >> fault.node >> fault.stuck;
    if (!in) fail("truncated fault list");
    return faults;
}

static std::vector<std::string> read_lines(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    std::vector<std::string> lines;
    std::string line;
    while (std::getline(in, line))
        if (!line.empty() && line[0] != '#') lines.push_back(line);
    return lines;
}

// Status line per fault: '-' open, 'D' detected; the detecting pattern follows a 'D'.
static std::vector<long> read_status(const char *path, size_t count) {
    std::vector<long> status(count, -1);
    if (std::string(path) == "-") return status;
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    for (auto &s : status) {
        std::string word;
        in >> word;
        if (!in) fail("truncated status");
        s = word == "-" ? -1 : std::stol(word.substr(1));
    }
    return status;
}

static void write_status(const char *path, const std::vector<long> &status) {
    std::ofstream out(path);
    for (long s : status) {
        if (s < 0) out << "-\n";
        else out << "D" << s << "\n";
    }
}

// Simulates one block against every open fault and returns the bits of patterns that found a fault.
static uint64_t simulate_block(const Model &model, const std::vector<Fault> &faults, std::vector<long> &status,
                               const std::vector<std::string> &patterns, size_t first, long number_base, int threads) {
    std::vector<Value> good(model.count);
    uint64_t valid;
    good_machine(model, patterns, first, good.data(), valid);
    std::vector<std::thread> workers;
    std::vector<uint64_t> useful(threads, 0);
    for (int t = 0; t < threads; t++) {
        workers.emplace_back([&, t] {
            std::vector<Value> faulty(model.count);
            std::vector<int> stamp(model.count, 0);
            int mark = 1;
            for (size_t f = t; f < faults.size(); f += threads) {
                if (status[f] >= 0) continue;
                uint64_t detected = propagate(model, faults[f], good.data(), valid, faulty, stamp, mark);
                if (++mark == 1 << 30) { std::fill(stamp.begin(), stamp.end(), 0); mark = 1; }
                if (detected) {
                    int bit = __builtin_ctzll(detected);
                    status[f] = number_base + bit;
                    useful[t] |= 1ULL << bit;
                }
            }
        });
    }
    for (auto &worker : workers) worker.join();
    uint64_t bits = 0;
    for (auto u : useful) bits |= u;
    return bits;
}

static const long TEMPORARY = 1L << 50;

// Gives the block's detecting patterns consecutive numbers from next on.
template <class Keep>
static void renumber(std::vector<long> &status, uint64_t useful, long &next, Keep keep) {
    long place[64];
    for (int bit = 0; bit < 64; bit++)
        if (useful >> bit & 1) { place[bit] = next++; keep(bit); }
    for (long &s : status)
        if (s >= TEMPORARY) s = place[s - TEMPORARY];
}

int main(int argc, char **argv) {
    if (argc < 2) fail("usage: fsim random|simulate|respond ...");
    std::string mode = argv[1];
    int threads = std::getenv("ATPG_THREADS") ? std::atoi(std::getenv("ATPG_THREADS")) : 4;

    if (mode == "respond") {
        // fsim respond MODEL PATTERNS RESPONSES
        if (argc != 5) fail("usage: fsim respond MODEL PATTERNS RESPONSES");
        Model model = read_model(argv[2]);
        auto patterns = read_lines(argv[3]);
        std::ofstream out(argv[4]);
        std::vector<Value> good(model.count);
        for (size_t first = 0; first < patterns.size(); first += 64) {
            uint64_t valid;
            good_machine(model, patterns, first, good.data(), valid);
            for (size_t bit = 0; bit < 64 && first + bit < patterns.size(); bit++) {
                std::string line(model.observe.size(), 'X');
                for (size_t k = 0; k < model.observe.size(); k++) {
                    const Value &v = good[model.observe[k]];
                    if (v.one >> bit & 1) line[k] = '1';
                    else if (v.zero >> bit & 1) line[k] = '0';
                }
                out << line << "\n";
            }
        }
        return 0;
    }

    if (mode == "random") {
        // fsim random MODEL FAULTS STATUS_IN STATUS_OUT PATTERNS_OUT LIMIT SEED STOP
        if (argc != 10) fail("usage: fsim random MODEL FAULTS STATUS_IN STATUS_OUT PATTERNS_OUT LIMIT SEED STOP");
        Model model = read_model(argv[2]);
        auto faults = read_faults(argv[3]);
        auto status = read_status(argv[4], faults.size());
        long limit = std::atol(argv[7]);
        std::mt19937_64 random(std::atoll(argv[8]));
        double stop = std::atof(argv[9]);
        std::ofstream out(argv[6]);
        long kept = 0, tried = 0;
        size_t open = 0;
        for (long s : status) open += s < 0;
        while (tried < limit) {
            std::vector<std::string> block(64, std::string(model.sources.size(), '0'));
            for (auto &pattern : block)
                for (auto &c : pattern) c = (random() & 1) ? '1' : '0';
            size_t before = 0;
            for (long s : status) before += s < 0;
            uint64_t useful = simulate_block(model, faults, status, block, 0, TEMPORARY, threads);
            renumber(status, useful, kept, [&](int bit) { out << block[bit] << "\n"; });
            size_t after = 0;
            for (long s : status) after += s < 0;
            tried += 64;
            std::fprintf(stderr, "random: %ld tried, %ld kept, %zu open (%zu found in block)\n", tried, kept, after, before - after);
            if (before - after < stop * 64) break;
        }
        write_status(argv[5], status);
        return 0;
    }

    if (mode == "simulate") {
        // fsim simulate MODEL FAULTS STATUS_IN STATUS_OUT PATTERNS_IN FIRST_NUMBER USEFUL_OUT
        if (argc != 9) fail("usage: fsim simulate MODEL FAULTS STATUS_IN STATUS_OUT PATTERNS FIRST_NUMBER USEFUL_OUT");
        Model model = read_model(argv[2]);
        auto faults = read_faults(argv[3]);
        auto status = read_status(argv[4], faults.size());
        auto patterns = read_lines(argv[6]);
        long number = std::atol(argv[7]);
        std::ofstream out(argv[8]);
        for (size_t first = 0; first < patterns.size(); first += 64) {
            uint64_t useful = simulate_block(model, faults, status, patterns, first, TEMPORARY, threads);
            renumber(status, useful, number, [&](int bit) { out << patterns[first + bit] << "\n"; });
        }
        write_status(argv[5], status);
        return 0;
    }
    fail("unknown mode " + mode);
}
