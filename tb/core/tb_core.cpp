#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Veq_core.h"
#include "Veq_core___024root.h"
#include "verilated.h"

namespace {

struct InputRecord {
    int marker = 0;
    int restart = 0;
    uint32_t component[8] = {};
};

struct ConfigRecord {
    int64_t sample = 0;
    std::string name;
    uint32_t value = 0;
};

struct ProbeRecord {
    int64_t y[8] = {}, z[8] = {}, e[8] = {};
    int mode = 0;
    int delay[16] = {};
};

const char* register_names[] = {"control", "command", "status", "mu_train", "mu_track", "energy_beta",
                                "recenter_tau", "search_ratio", "train_frames", "phase_kp", "phase_ki", "acquire"};

int register_offset(const std::string& name)
{
    for (int k = 0; k < 12; k++)
        if (name == register_names[k]) return 4 * k;
    if (name == "search_failures") return 0x30;
    if (name == "recenter_count") return 0x34;
    if (name == "refusal_count") return 0x38;
    if (name == "sample_count") return 0x3C;
    if (name.rfind("entry_state", 0) == 0) {
        const std::string index = name.substr(11);
        const size_t digits = index.find_first_of("0123456789");
        if (digits != std::string::npos) {
            const int e = std::atoi(index.c_str() + digits);
            if (e >= 0 && e < 16) return 0x40 + 4 * e;
        }
    }
    return -1;
}

[[noreturn]] void fail(const std::string& message)
{
    std::fprintf(stderr, "tb_core: %s\n", message.c_str());
    std::exit(2);
}

bool content_line(std::ifstream& in, std::string& line)
{
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        return true;
    }
    return false;
}

std::vector<InputRecord> read_inputs(const std::string& path)
{
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    std::vector<InputRecord> records;
    std::string line;
    while (content_line(in, line)) {
        std::istringstream fields(line);
        InputRecord r;
        std::string hex[8];
        if (!(fields >> r.marker >> r.restart)) fail("bad input line: " + line);
        for (int k = 0; k < 8; k++) {
            if (!(fields >> hex[k])) fail("bad input line: " + line);
            r.component[k] = uint32_t(std::stoul(hex[k], nullptr, 16)) & 0xFFF;
        }
        records.push_back(r);
    }
    return records;
}

std::vector<ConfigRecord> read_config(const std::string& path)
{
    std::vector<ConfigRecord> records;
    if (path.empty()) return records;
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    std::string line;
    while (content_line(in, line)) {
        std::istringstream fields(line);
        ConfigRecord r;
        if (!(fields >> r.sample >> r.name >> r.value)) fail("bad config line: " + line);
        if (register_offset(r.name) < 0) fail("unknown register " + r.name);
        records.push_back(r);
    }
    std::stable_sort(records.begin(), records.end(),
                     [](const ConfigRecord& a, const ConfigRecord& b) { return a.sample < b.sample; });
    return records;
}

std::vector<std::string> read_outputs(const std::string& path)
{
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    std::vector<std::string> records;
    std::string line;
    while (content_line(in, line)) records.push_back(line);
    return records;
}

std::vector<ProbeRecord> read_probe(const std::string& path)
{
    std::vector<ProbeRecord> records;
    if (path.empty()) return records;
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    std::string line;
    while (content_line(in, line)) {
        std::istringstream fields(line);
        int64_t n;
        ProbeRecord r;
        int hold;
        fields >> n;
        for (int i = 0; i < 4; i++)
            fields >> r.y[2 * i] >> r.y[2 * i + 1] >> r.z[2 * i] >> r.z[2 * i + 1] >> r.e[2 * i] >> r.e[2 * i + 1];
        fields >> r.mode >> hold;
        for (int e = 0; e < 16; e++) fields >> r.delay[e];
        if (!fields) fail("bad probe line: " + line);
        records.push_back(r);
    }
    return records;
}

// an event of the core's event port: its event_sample, and the period in which it left the port
struct EventRecord {
    int64_t index = 0;
    int64_t port = 0;
    int type = 0;
    int target = 0;
    uint32_t value = 0;
};

int mode_number(const std::string& name)
{
    if (name == "IDLE") return 0;
    if (name == "SEARCH") return 1;
    if (name == "TRAIN") return 2;
    if (name == "TRACK") return 3;
    fail("unknown mode " + name);
}

int field_value(const std::string& word, const std::string& key)
{
    if (word.rfind(key + "=", 0) != 0) fail("expected " + key + "= in event line, found " + word);
    return std::stoi(word.substr(key.size() + 1));
}

// The core's own events, expected from the model's event lines. A model line of
// period n names the period at whose end the change is made, so event_sample is
// n + 1 for a switch, a search failure, a refusal and a mode change alike.
std::vector<EventRecord> read_model_events(const std::string& path)
{
    std::vector<EventRecord> events;
    if (path.empty()) return events;
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    std::string line;
    int recenter_shift[16] = {};
    while (content_line(in, line)) {
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.size() < 2) fail("bad event line: " + line);
        const int64_t n = std::stoll(words[0]);
        const std::string& kind = words[1];
        EventRecord e;
        if (kind == "recenter") {
            recenter_shift[std::stoi(words[2])] = field_value(words[3], "shift");
            continue;
        }
        if (kind == "switch") {
            const int entry = std::stoi(words[2]);
            const int delay = field_value(words[4], "delay");
            e.index = n + 1;
            e.target = entry;
            if (words[3] == "kind=search") {
                e.type = 0x04;
                e.value = uint32_t(delay);
                // the event marks a peak load of either bin
                if (words.size() > 5 && (words[5] == "load=peak" || words[5] == "load=fraction")) e.value |= 0x100;
            } else {
                e.type = 0x03;
                e.value = uint32_t(delay) | (uint32_t(recenter_shift[entry] & 7) << 8);
            }
        } else if (kind == "search") {
            const std::string& result = words.back();
            if (result != "result=fail" && result != "result=noframe") continue;
            e.index = n + 1;
            e.type = 0x05;
            e.target = std::stoi(words[2]);
        } else if (kind == "refuse") {
            e.index = n + 1;
            e.type = 0x06;
            e.target = std::stoi(words[2]);
            e.value = uint32_t(field_value(words[3], "shift") & 7) << 8;
        } else if (kind == "mode") {
            e.index = n + 1;
            e.type = 0x07;
            e.value = uint32_t(mode_number(words[2]));
        } else {
            continue;
        }
        events.push_back(e);
    }
    return events;
}

// first stage changes of the model's event lines: period, stream, step and whether it runs after it
struct StageRecord {
    int64_t n = 0;
    int stream = 0;
    int stage = 0;
    bool running = false;
};

std::vector<StageRecord> read_model_stages(const std::string& path)
{
    std::vector<StageRecord> stages;
    if (path.empty()) return stages;
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    std::string line;
    while (content_line(in, line)) {
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.size() < 5 || words[1] != "stage") continue;
        StageRecord s;
        s.n = std::stoll(words[0]);
        s.stream = std::stoi(words[2]);
        s.running = words[3] != "end";
        s.stage = field_value(words[4], "step");
        stages.push_back(s);
    }
    return stages;
}

int64_t signed_field(uint32_t value, int bits)
{
    const int64_t v = value & ((1u << bits) - 1);
    return v >= (int64_t(1) << (bits - 1)) ? v - (int64_t(1) << bits) : v;
}

template <typename Wide>
uint32_t wide_bits(const Wide& wide, int low, int bits)
{
    uint64_t word = wide[low / 32];
    if (low % 32 + bits > 32) word |= uint64_t(wide[low / 32 + 1]) << 32;
    return uint32_t((word >> (low % 32)) & ((uint64_t(1) << bits) - 1));
}

std::string hex3(int64_t value, int bits)
{
    char text[8];
    std::snprintf(text, sizeof text, "%03llx", (unsigned long long)(value & ((1 << bits) - 1)));
    return text;
}

}

int main(int argc, char** argv)
{
    std::string cin_path, cfg_path, cout_path, probe_path, events_path;
    double stall_rate = 0.2;
    int stall_max = 5;
    uint32_t seed = 1;
    int max_errors = 10;
    int clocks_before_reset = 0;
    for (int k = 1; k < argc; k++) {
        const std::string arg = argv[k];
        auto value = [&]() -> std::string {
            if (k + 1 >= argc) fail("option " + arg + " needs a value");
            return argv[++k];
        };
        if (arg == "--cin") cin_path = value();
        else if (arg == "--cfg") cfg_path = value();
        else if (arg == "--cout") cout_path = value();
        else if (arg == "--probe") probe_path = value();
        else if (arg == "--events") events_path = value();
        else if (arg == "--stall-rate") stall_rate = std::stod(value());
        else if (arg == "--stall-max") stall_max = std::stoi(value());
        else if (arg == "--seed") seed = uint32_t(std::stoul(value()));
        else if (arg == "--max-errors") max_errors = std::stoi(value());
        else if (arg.rfind("+clocks_before_reset=", 0) == 0) clocks_before_reset = std::stoi(arg.substr(21));
        else if (arg.rfind("+verilator", 0) == 0) continue;
        else fail("unknown option " + arg);
    }
    if (cin_path.empty() || cout_path.empty()) fail("--cin and --cout are required");

    const std::vector<InputRecord> inputs = read_inputs(cin_path);
    const std::vector<ConfigRecord> config = read_config(cfg_path);
    const std::vector<std::string> expected = read_outputs(cout_path);
    const std::vector<ProbeRecord> probe = read_probe(probe_path);
    std::vector<EventRecord> expected_events = read_model_events(events_path);
    const std::vector<StageRecord> stages = read_model_stages(events_path);
    std::vector<EventRecord> events;
    if (expected.size() != inputs.size()) fail("input and output record counts differ");
    if (!probe.empty() && probe.size() != inputs.size()) fail("input and probe record counts differ");

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto core = std::make_unique<Veq_core>(context.get());
    std::mt19937 random(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);

    int64_t clocks = 0;
    size_t checked = 0;
    int errors = 0;
    int64_t probe_errors = 0;

    auto report = [&](const std::string& message) {
        if (errors < max_errors) std::fprintf(stderr, "tb_core: %s\n", message.c_str());
        errors++;
    };

    // acquire_status against the model's stage lines: in the last clock of period A, the stages
    // stand as the model leaves them after period A - 1. The step is compared while a stage runs,
    // because a start that leaves it stopped sets the step without a line.
    int want_stage[4] = {}, stage_checks = 0;
    bool want_running[4] = {};
    size_t next_stage = 0;
    uint32_t last_status = 0;
    uint32_t last_sample = 0;
    auto check_stages = [&]() {
        const uint32_t sample = core->rootp->eq_core__DOT__sample_n;
        if (!events_path.empty() && sample != last_sample) {
            for (; next_stage < stages.size() && stages[next_stage].n < int64_t(last_sample); next_stage++) {
                want_stage[stages[next_stage].stream] = stages[next_stage].stage;
                want_running[stages[next_stage].stream] = stages[next_stage].running;
            }
            for (int i = 0; i < 4; i++) {
                const uint32_t byte = (last_status >> (8 * i)) & 0xFF;
                const bool running = byte & 0x80;
                if (running != want_running[i] || (running && int(byte & 0x1F) != want_stage[i]))
                    report("period " + std::to_string(last_sample) + ": acquire_status stream " + std::to_string(i) +
                           " stage " + std::to_string(byte & 0x1F) + (running ? " running" : " stopped") +
                           ", model stage " + std::to_string(want_stage[i]) +
                           (want_running[i] ? " running" : " stopped"));
            }
            stage_checks++;
        }
        last_sample = sample;
        last_status = core->rootp->eq_core__DOT__acquire_status;
    };

    // in the phase 1 clock of output k the core is in period k + 8, where the stream
    // register holds y of four periods before, the slicer z of eight, the error line e
    // of eleven, and the entries the delays of the period before
    auto check_probe = [&](int64_t output) {
        if (probe.empty()) return;
        auto* root = core->rootp;
        const int64_t now = output + 8;
        const int64_t ny = now - 4, nz = now - 8, ne = now - 11, nd = now - 1;
        for (int i = 0; i < 4; i++) {
            for (int c = 0; c < 2; c++) {
                if (ny >= 0 && size_t(ny) < probe.size()) {
                    const int64_t got = signed_field(wide_bits(root->eq_core__DOT__probe_y, 32 * i + 16 * c, 16), 16);
                    if (got != probe[ny].y[2 * i + c] && probe_errors++ < max_errors)
                        std::fprintf(stderr, "tb_core: sample %lld stream %d y%c %lld, model %lld\n", (long long)ny, i,
                                     c ? 'q' : 'i', (long long)got, (long long)probe[ny].y[2 * i + c]);
                }
                if (nz >= 0 && size_t(nz) < probe.size()) {
                    const int64_t got = signed_field(wide_bits(root->eq_core__DOT__probe_z, 32 * i + 16 * c, 16), 16);
                    if (got != probe[nz].z[2 * i + c] && probe_errors++ < max_errors)
                        std::fprintf(stderr, "tb_core: sample %lld stream %d z%c %lld, model %lld\n", (long long)nz, i,
                                     c ? 'q' : 'i', (long long)got, (long long)probe[nz].z[2 * i + c]);
                }
                if (ne >= 0 && size_t(ne) < probe.size()) {
                    const int64_t got = signed_field(wide_bits(root->eq_core__DOT__probe_e, 24 * i + 12 * c, 12), 12);
                    if (got != probe[ne].e[2 * i + c] && probe_errors++ < max_errors)
                        std::fprintf(stderr, "tb_core: sample %lld stream %d e%c %lld, model %lld\n", (long long)ne, i,
                                     c ? 'q' : 'i', (long long)got, (long long)probe[ne].e[2 * i + c]);
                }
            }
        }
        if (nd >= 0 && size_t(nd) < probe.size())
            for (int e = 0; e < 16; e++) {
                const int got = int(wide_bits(root->eq_core__DOT__entry_state, 22 * e, 8));
                if (got != probe[nd].delay[e] && probe_errors++ < max_errors)
                    std::fprintf(stderr, "tb_core: sample %lld entry %d delay %d, model %d\n", (long long)nd, e, got,
                                 probe[nd].delay[e]);
            }
    };

    auto tick = [&]() {
        core->clk = 0;
        core->eval();
        core->clk = 1;
        core->eval();
        clocks++;
        check_stages();
        core->reg_write = 0;
        core->reg_read = 0;
        if (core->event_valid) {
            EventRecord e;
            e.index = int64_t(core->event_sample);
            e.port = int64_t(core->rootp->eq_core__DOT__sample_n);
            e.type = int((core->event_code >> 32) & 0xFF);
            e.target = int((core->event_code >> 24) & 0xFF);
            e.value = uint32_t(core->event_code & 0xFFFFFF);
            events.push_back(e);
        }
        if (core->out_valid) {
            if (checked < expected.size()) {
                std::string got = std::to_string(int(core->out_marker));
                for (int c = 0; c < 8; c++) {
                    const uint32_t bits = wide_bits(core->out_sample, 10 * c, 10);
                    got += " " + hex3(bits, 10);
                }
                if (got != expected[checked])
                    report("output " + std::to_string(checked) + ": got '" + got + "', model '" + expected[checked] + "'");
            }
            check_probe(int64_t(checked));
            checked++;
        }
    };

    auto expect_write = [&](const ConfigRecord& r) {
        const int offset = register_offset(r.name);
        static const uint32_t mask[12] = {0xF, 0x7, 0, 0x1F, 0x1F, 0xF, 0xF, 0x7F, 0xFF, 0xF, 0x1F, 0x0FFF7F};
        if (offset >= 48 || offset == 8 || events_path.empty()) return;
        EventRecord e;
        e.index = r.sample;
        e.type = offset == 4 ? 0x02 : 0x01;
        e.target = offset / 4;
        e.value = r.value & mask[offset / 4];
        expected_events.push_back(e);
    };

    auto write_register = [&](const ConfigRecord& r) {
        expect_write(r);
        core->reg_write = 1;
        core->reg_addr = uint16_t(register_offset(r.name));
        core->reg_wdata = r.value;
        tick();
        for (int wait = 0; !core->reg_ack; wait++) {
            if (wait > 8) fail("register write to " + r.name + " not acknowledged");
            tick();
        }
    };

    // power-up: core_clk runs from the start state before either reset is first asserted,
    // with a sample every second clock, and nothing is compared
    core->rst = 0;
    core->rst_config = 0;
    for (int k = 0; k < clocks_before_reset; k++) {
        core->in_valid = (k & 1) == 0;
        for (int w = 0; w < 3; w++) core->in_sample[w] = uint32_t(random());
        core->clk = 0;
        core->eval();
        core->clk = 1;
        core->eval();
    }

    // resets, then the configuration before the first sample
    core->rst = 1;
    core->rst_config = 1;
    core->in_valid = 0;
    for (int k = 0; k < 4; k++) tick();
    core->rst_config = 0;
    tick();
    size_t next = 0;
    for (const ConfigRecord& r : config)
        if (r.sample == 0 && r.name != "command") write_register(r);
    core->rst = 0;
    tick();

    // samples, then idle samples to flush the pipeline
    const size_t flush = 16;
    for (size_t n = 0; n < inputs.size() + flush; n++) {
        for (; next < config.size() && config[next].sample <= int64_t(n); next++)
            if (!(config[next].sample == 0 && config[next].name != "command")) {
                core->in_valid = 0;
                tick();
                write_register(config[next]);
            }
        const InputRecord r = n < inputs.size() ? inputs[n] : InputRecord();
        core->in_valid = 1;
        core->in_marker = r.marker;
        core->in_restart = r.restart;
        uint32_t words[3] = {0, 0, 0};
        for (int bit = 0; bit < 96; bit++)
            if ((r.component[bit / 12] >> (bit % 12)) & 1) words[bit / 32] |= 1u << (bit % 32);
        for (int w = 0; w < 3; w++) core->in_sample[w] = words[w];
        tick();
        core->in_valid = 0;
        core->in_marker = 0;
        core->in_restart = 0;
        // A write for the next sample goes out in this period's phase 0 half of
        // the time, where the core holds it to the end of the period; otherwise
        // it waits for an idle clock before the next sample.
        if (next < config.size() && config[next].sample == int64_t(n) + 1 && (random() & 1)) {
            write_register(config[next]);
            next++;
        } else {
            tick();
        }
        if (unit(random) < stall_rate) {
            const int idle = 1 + int(random() % uint32_t(stall_max));
            for (int k = 0; k < idle; k++) tick();
        }
    }
    for (int k = 0; k < 8; k++) tick();

    // register read-back: the configuration as last written, and the sample count
    auto read_register = [&](int offset) -> uint32_t {
        core->reg_read = 1;
        core->reg_addr = uint16_t(offset);
        tick();
        for (int wait = 0; !core->reg_ack; wait++) {
            if (wait > 8) fail("register read at " + std::to_string(offset) + " not acknowledged");
            tick();
        }
        return core->reg_rdata;
    };
    static const uint32_t reset_value[12] = {0xF, 0, 0, 5, 7, 8, 10, 14, 1, 2, 11, 0x000066};
    static const uint32_t field_mask[12] = {0xF, 0, 0, 0x1F, 0x1F, 0xF, 0xF, 0x7F, 0xFF, 0xF, 0x1F, 0x0FFF7F};
    uint32_t written[12];
    for (int k = 0; k < 12; k++) written[k] = reset_value[k];
    for (const ConfigRecord& r : config) {
        const int offset = register_offset(r.name);
        if (offset < 48 && field_mask[offset / 4]) written[offset / 4] = r.value & field_mask[offset / 4];
    }
    for (int k = 0; k < 12; k++) {
        if (!field_mask[k]) continue;
        const uint32_t got = read_register(4 * k);
        if (got != written[k])
            report(std::string("register ") + register_names[k] + " reads " + std::to_string(got) + ", written " +
                   std::to_string(written[k]));
    }
    const uint32_t count = read_register(0x3C);
    if (count != inputs.size() + flush)
        report("sample_count reads " + std::to_string(count) + ", " + std::to_string(inputs.size() + flush) + " fed");

    if (checked < expected.size()) report("only " + std::to_string(checked) + " of " + std::to_string(expected.size()) + " outputs seen");

    // events: every expected event exactly once with the model's sample, and none
    // dropped; the port may show an event up to 64 periods away from its sample
    if (!events_path.empty()) {
        const int64_t last = int64_t(inputs.size());
        const int64_t window = 64;
        std::vector<bool> used(events.size(), false);
        int64_t missing = 0, late = 0;
        for (const EventRecord& want : expected_events) {
            if (want.index >= last) continue;
            bool found = false;
            int64_t nearest = -1;
            for (size_t k = 0; k < events.size() && !found; k++) {
                const EventRecord& got = events[k];
                if (used[k] || got.type != want.type || got.target != want.target || got.value != want.value) continue;
                if (got.index != want.index) {
                    if (nearest < 0 || std::llabs(got.index - want.index) < std::llabs(events[nearest].index - want.index))
                        nearest = int64_t(k);
                    continue;
                }
                used[k] = found = true;
                if (std::llabs(got.port - got.index) > window && late++ < max_errors)
                    std::fprintf(stderr, "tb_core: event type %02x target %d at sample %lld left the port in period %lld\n",
                                 got.type, got.target, (long long)got.index, (long long)got.port);
            }
            if (!found && missing++ < max_errors) {
                std::fprintf(stderr, "tb_core: missing event type %02x target %d value %06x at sample %lld", want.type,
                             want.target, want.value, (long long)want.index);
                if (nearest >= 0) std::fprintf(stderr, ", nearest at %lld", (long long)events[nearest].index);
                std::fprintf(stderr, "\n");
            }
        }
        int64_t extra = 0;
        for (size_t k = 0; k < events.size(); k++)
            if (!used[k] && events[k].index < last - window && extra++ < max_errors)
                std::fprintf(stderr, "tb_core: unexpected event type %02x target %d value %06x at sample %lld\n",
                             events[k].type, events[k].target, events[k].value, (long long)events[k].index);
        const uint32_t dropped = read_register(0x08) >> 16;
        if (dropped) std::fprintf(stderr, "tb_core: status counts %u dropped events\n", dropped);
        if (missing || extra || late || dropped)
            report(std::to_string(missing) + " events missing, " + std::to_string(extra) + " unexpected, " +
                   std::to_string(late) + " late, " + std::to_string(dropped) + " dropped");
        std::printf("tb_core: %zu events checked, acquire_status checked in %d periods\n", expected_events.size(),
                    stage_checks);
    }
    core->final();
    std::printf("tb_core: %zu samples, %lld clocks, %d output mismatches, %lld probe mismatches\n", expected.size(),
                (long long)clocks, errors, (long long)probe_errors);
    if (errors || probe_errors) {
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    std::printf("1 passed, 0 failed\n");
    return 0;
}
