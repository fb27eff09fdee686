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
#include <algorithm>
#include <atomic>
#include <mutex>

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

// Sequences of cycles over several models of the same sites (capture, shift, reset), simulated with
// one fault a bit: bit 0 is the good machine and bits 1 to 63 carry a fault each.
struct Step {
    char kind;        // 'f' frame, 'l' load, 'u' unload, 's' start of a sequence
    int model;        // frame: model number
    std::string bits; // frame: primary inputs; load: flops
    std::string expect; // frame: outputs before the edge; unload: flops; X is not compared
    long number;      // start: the number that a detection in this sequence is credited to
    std::string name;
};

struct Injection {
    int node;
    uint64_t one, zero;
};

static void sequence_mode(int argc, char **argv, int threads) {
    // fsim sequence SEQUENCE STATUS_IN STATUS_OUT CANDIDATES RESPONSES_OUT
    if (argc != 7) fail("usage: fsim sequence SEQUENCE STATUS_IN STATUS_OUT CANDIDATES RESPONSES_OUT");
    std::ifstream in(argv[2]);
    if (!in) fail(std::string("cannot read ") + argv[2]);
    std::vector<Model> models;
    std::vector<std::vector<Fault>> model_faults;
    std::vector<std::vector<int>> pi_of, po_of, flop_source, flop_observe;
    std::vector<std::string> model_names;
    std::vector<Step> steps;
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string word;
        fields >> word;
        if (word == "model") {
            // model NAME MODEL_FILE FAULT_FILE PI_COUNT FLOP_COUNT PO_COUNT, then one line of source kinds
            // (p or f) and one of observe kinds (p, f or m)
            std::string name, model_file, fault_file;
            fields >> name >> model_file >> fault_file;
            models.push_back(read_model(model_file.c_str()));
            model_faults.push_back(read_faults(fault_file.c_str()));
            model_names.push_back(name);
            std::string source_kinds, observe_kinds;
            if (!std::getline(in, source_kinds) || !std::getline(in, observe_kinds)) fail("truncated model kinds");
            const Model &model = models.back();
            if (source_kinds.size() != model.sources.size() || observe_kinds.size() != model.observe.size())
                fail("model kinds do not match the model " + name);
            std::vector<int> pis, pos, flop_in, flop_out;
            for (size_t k = 0; k < source_kinds.size(); k++) (source_kinds[k] == 'p' ? pis : flop_in).push_back(model.sources[k]);
            for (size_t k = 0; k < observe_kinds.size(); k++) {
                if (observe_kinds[k] == 'p') pos.push_back(model.observe[k]);
                else if (observe_kinds[k] == 'f') flop_out.push_back(model.observe[k]);
            }
            if (flop_in.size() != flop_out.size()) fail("flop sources and observe points differ in " + name);
            if (!flop_source.empty() && flop_in.size() != flop_source[0].size()) fail("models with different flops");
            if (model_faults.back().size() != model_faults[0].size()) fail("fault lists of different length");
            pi_of.push_back(pis);
            po_of.push_back(pos);
            flop_source.push_back(flop_in);
            flop_observe.push_back(flop_out);
            continue;
        }
        Step step;
        step.kind = 0;
        step.model = -1;
        step.number = -1;
        if (word == "sequence") {
            step.kind = 's';
            fields >> step.number >> step.name;
        } else if (word == "load") {
            step.kind = 'l';
            fields >> step.bits;
            if (step.bits.size() != flop_source[0].size()) fail("load of the wrong length");
        } else if (word == "unload") {
            step.kind = 'u';
            fields >> step.expect;
            if (step.expect.size() != flop_source[0].size()) fail("unload of the wrong length");
        } else if (word == "frame") {
            std::string name;
            fields >> name >> step.bits >> step.expect;
            step.kind = 'f';
            for (size_t m = 0; m < model_names.size(); m++)
                if (model_names[m] == name) step.model = m;
            if (step.model < 0) fail("frame of an unknown model " + name);
            if (step.bits.size() != pi_of[step.model].size() || step.expect.size() != po_of[step.model].size())
                fail("frame of the wrong width: " + line.substr(0, 80));
        } else {
            fail("unparsed sequence line: " + line.substr(0, 80));
        }
        if (!fields) fail("truncated sequence line: " + line.substr(0, 80));
        steps.push_back(step);
    }
    if (models.empty() || steps.empty() || steps[0].kind != 's') fail("a sequence file starts with its models and a sequence");

    size_t fault_count = model_faults[0].size();
    auto status = read_status(argv[3], fault_count);
    std::vector<size_t> candidates;
    {
        std::ifstream list(argv[5]);
        if (!list) fail(std::string("cannot read ") + argv[5]);
        size_t index;
        while (list >> index) {
            if (index >= fault_count) fail("candidate out of range");
            candidates.push_back(index);
        }
    }
    size_t flops = flop_source[0].size();
    size_t groups = (candidates.size() + 62) / 63;
    if (groups == 0) groups = 1;
    std::vector<std::string> responses;
    std::string mismatch;
    std::mutex lock;
    std::atomic<size_t> next_group(0);

    auto work = [&]() {
        std::vector<std::vector<Value>> values(models.size());
        for (size_t m = 0; m < models.size(); m++) values[m].resize(models[m].count);
        std::vector<Value> state(flops), next(flops);
        for (;;) {
            size_t group = next_group++;
            if (group >= groups) break;
            size_t first = group * 63;
            std::vector<size_t> lanes;
            for (size_t k = first; k < first + 63 && k < candidates.size(); k++) lanes.push_back(candidates[k]);
            // injections per model, in node order
            std::vector<std::vector<Injection>> inject(models.size());
            for (size_t m = 0; m < models.size(); m++) {
                std::vector<Injection> list;
                for (size_t lane = 0; lane < lanes.size(); lane++) {
                    const Fault &fault = model_faults[m][lanes[lane]];
                    uint64_t bit = 1ULL << (lane + 1);
                    list.push_back({fault.node, fault.stuck ? bit : 0, fault.stuck ? 0 : bit});
                }
                std::sort(list.begin(), list.end(), [](const Injection &a, const Injection &b) { return a.node < b.node; });
                std::vector<Injection> merged;
                for (auto &item : list) {
                    if (!merged.empty() && merged.back().node == item.node) { merged.back().one |= item.one; merged.back().zero |= item.zero; }
                    else merged.push_back(item);
                }
                inject[m] = merged;
            }
            uint64_t live = 0;
            for (size_t lane = 0; lane < lanes.size(); lane++) live |= 1ULL << (lane + 1);
            uint64_t found = 0;
            std::vector<long> credit(lanes.size(), -1);
            long number = -1;
            bool record = group == 0;
            auto judge = [&](const Value &v, char expected, const std::string &where) {
                bool good_one = v.one & 1, good_zero = v.zero & 1;
                if (expected != 'X') {
                    if (!((expected == '1' && good_one) || (expected == '0' && good_zero))) {
                        std::lock_guard<std::mutex> guard(lock);
                        if (mismatch.empty()) mismatch = where + ": expected " + expected + ", good machine " +
                                                          (good_one ? "1" : good_zero ? "0" : "X");
                    }
                    uint64_t g1 = good_one ? ALL : 0, g0 = good_zero ? ALL : 0;
                    uint64_t hit = ((g1 & v.zero) | (g0 & v.one)) & live & ~found;
                    if (hit) {
                        for (size_t lane = 0; lane < lanes.size(); lane++)
                            if (hit >> (lane + 1) & 1) credit[lane] = number;
                        found |= hit;
                    }
                }
                return good_one ? '1' : good_zero ? '0' : 'X';
            };
            for (size_t s = 0; s < steps.size(); s++) {
                const Step &step = steps[s];
                if (step.kind == 's') {
                    if (!record && found == live) break;
                    number = step.number;
                    for (auto &v : state) v = {0, 0};
                    continue;
                }
                if (step.kind == 'l') {
                    for (size_t k = 0; k < flops; k++)
                        state[k] = step.bits[k] == '1' ? Value{ALL, 0} : step.bits[k] == '0' ? Value{0, ALL} : Value{0, 0};
                    continue;
                }
                if (step.kind == 'u') {
                    std::string seen(flops, 'X');
                    for (size_t k = 0; k < flops; k++)
                        seen[k] = judge(state[k], step.expect[k], "unload of " + std::to_string(number) + " flop " + std::to_string(k));
                    if (record) responses.push_back("unload " + seen);
                    continue;
                }
                int m = step.model;
                const Model &model = models[m];
                std::vector<Value> &v = values[m];
                for (int node = 0; node < model.count; node++) v[node] = {0, 0};
                for (size_t k = 0; k < pi_of[m].size(); k++) {
                    char c = step.bits[k];
                    v[pi_of[m][k]] = c == '1' ? Value{ALL, 0} : c == '0' ? Value{0, ALL} : Value{0, 0};
                }
                for (size_t k = 0; k < flops; k++) v[flop_source[m][k]] = state[k];
                size_t position = 0;
                const std::vector<Injection> &list = inject[m];
                for (int node = 0; node < model.count; node++) {
                    int kind = model.type[node];
                    if (kind != SRC && kind != XSRC) v[node] = evaluate(model, node, v.data());
                    if (position < list.size() && list[position].node == node) {
                        const Injection &item = list[position++];
                        uint64_t forced = item.one | item.zero;
                        v[node].one = (v[node].one & ~forced) | item.one;
                        v[node].zero = (v[node].zero & ~forced) | item.zero;
                    }
                }
                std::string seen(po_of[m].size(), 'X');
                for (size_t k = 0; k < po_of[m].size(); k++)
                    seen[k] = judge(v[po_of[m][k]], step.expect[k], "frame " + std::to_string(s) + " output " + std::to_string(k));
                if (record) responses.push_back("frame " + seen);
                for (size_t k = 0; k < flops; k++) state[k] = v[flop_observe[m][k]];
            }
            std::lock_guard<std::mutex> guard(lock);
            for (size_t lane = 0; lane < lanes.size(); lane++)
                if (credit[lane] >= 0 && status[lanes[lane]] < 0) status[lanes[lane]] = credit[lane];
        }
    };
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; t++) workers.emplace_back(work);
    for (auto &worker : workers) worker.join();
    if (!mismatch.empty()) fail("the good machine disagrees with the expected values: " + mismatch);
    write_status(argv[4], status);
    std::ofstream out(argv[6]);
    for (auto &response : responses) out << response << "\n";
}

int main(int argc, char **argv) {
    if (argc < 2) fail("usage: fsim random|simulate|respond ...");
    std::string mode = argv[1];
    int threads = std::getenv("ATPG_THREADS") ? std::atoi(std::getenv("ATPG_THREADS")) : 4;

    if (mode == "sequence") {
        sequence_mode(argc, argv, threads);
        return 0;
    }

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
