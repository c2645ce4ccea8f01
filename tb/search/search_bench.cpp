#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vsearch_bench.h"
#include "verilated.h"

namespace {

const int R_HOLD = 276;
const int HISTORY = 4096;
const int WRITE_DELAY = 3;

struct Sample {
    int marker = 0;
    int restart = 0;
    int component[8] = {};
};

struct ConfigRecord {
    long sample;
    std::string name;
    long value;
};

[[noreturn]] void fail(const std::string& message)
{
    std::fprintf(stderr, "search_bench: %s\n", message.c_str());
    std::exit(1);
}

int parse_component(const std::string& text, const std::string& where)
{
    if (text.size() != 3) fail(where + ": component '" + text + "' is not three hex digits");
    char* end = nullptr;
    const long value = std::strtol(text.c_str(), &end, 16);
    if (*end != '\0') fail(where + ": bad hex '" + text + "'");
    return value >= 2048 ? int(value - 4096) : int(value);
}

std::vector<Sample> read_input(const std::string& path)
{
    std::ifstream file(path);
    if (!file) fail("cannot open " + path);
    std::vector<Sample> samples;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::vector<std::string> items;
        std::string item;
        while (fields >> item) items.push_back(item);
        const std::string where = path + ":" + std::to_string(number);
        if (items.size() != 10) fail(where + ": expected 10 fields");
        if ((items[0] != "0" && items[0] != "1") || (items[1] != "0" && items[1] != "1"))
            fail(where + ": marker and restart flags must be 0 or 1");
        Sample sample;
        sample.marker = items[0] == "1";
        sample.restart = items[1] == "1";
        for (int k = 0; k < 8; k++) sample.component[k] = parse_component(items[size_t(2 + k)], where);
        samples.push_back(sample);
    }
    if (samples.empty()) fail(path + " holds no samples");
    return samples;
}

std::vector<ConfigRecord> read_config(const std::string& path)
{
    std::vector<ConfigRecord> records;
    if (path.empty()) return records;
    std::ifstream file(path);
    if (!file) fail("cannot open " + path);
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        ConfigRecord record;
        std::string extra;
        if (!(fields >> record.sample >> record.name >> record.value) || (fields >> extra))
            fail(path + ":" + std::to_string(number) + ": expected 'N NAME VALUE'");
        records.push_back(record);
    }
    return records;
}

struct Outputs {
    int rd_addr, rd_entry, busy, current_entry, entry_start, result_valid, result_entry, result_pass;
    int result_frame, result_delay, result_lag, pass_done, power_valid, power_lag;
    unsigned long long power;

    bool operator!=(const Outputs& other) const
    {
        return rd_addr != other.rd_addr || rd_entry != other.rd_entry || busy != other.busy ||
               current_entry != other.current_entry || entry_start != other.entry_start ||
               result_valid != other.result_valid || result_entry != other.result_entry ||
               result_pass != other.result_pass || result_frame != other.result_frame ||
               result_delay != other.result_delay || result_lag != other.result_lag ||
               pass_done != other.pass_done || power_valid != other.power_valid ||
               power_lag != other.power_lag || power != other.power;
    }
};

Outputs outputs(const Vsearch_bench& top)
{
    return {top.rd_addr, top.rd_entry, top.busy, top.current_entry, top.entry_start, top.result_valid,
            top.result_entry, top.result_pass, top.result_frame, top.result_delay, top.result_lag,
            top.pass_done, top.power_valid, top.power_lag, (unsigned long long)top.power};
}

}

int main(int argc, char** argv)
{
    std::string input_path, config_path, log_path;
    unsigned seed = 1;
    int stall_percent = 0;
    long reset_at = -1;
    for (int k = 1; k < argc; k++) {
        const std::string arg = argv[k];
        if (k + 1 >= argc) fail("option " + arg + " needs a value");
        const std::string value = argv[++k];
        if (arg == "--cin") input_path = value;
        else if (arg == "--cfg") config_path = value;
        else if (arg == "--log") log_path = value;
        else if (arg == "--seed") seed = unsigned(std::stoul(value));
        else if (arg == "--stall") stall_percent = std::stoi(value);
        else if (arg == "--reset-at") reset_at = std::stol(value);
        else fail("unknown option " + arg);
    }
    if (input_path.empty() || log_path.empty()) fail("usage: search_bench --cin F --log F [--cfg F] [--seed S] [--stall P] [--reset-at K]");

    const std::vector<Sample> samples = read_input(input_path);
    const std::vector<ConfigRecord> config = read_config(config_path);
    std::FILE* log = std::fopen(log_path.c_str(), "w");
    if (!log) fail("cannot write " + log_path);

    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vsearch_bench>(context.get());
    std::mt19937 random(seed);

    // behavioral history, filled with noise so that a read ahead of the write shows
    std::vector<int> history(4 * HISTORY);
    for (int& word : history) word = int(random() & 0xFFFFFF);

    long control = 0xF, ratio = 14;
    for (const ConfigRecord& r : config)
        if (r.sample == 0 && r.name != "command") {
            if (r.name == "control") control = r.value;
            if (r.name == "search_ratio") ratio = r.value & 0x7F;
        }

    int errors = 0;
    auto error = [&](long n, const std::string& message) {
        if (errors < 20) std::fprintf(stderr, "search_bench: period %ld: %s\n", n, message.c_str());
        errors++;
    };

    auto garbage = [&]() {
        top->sample_n = random();
        top->sample_marker = random() & 1;
        top->sample_restart = random() & 1;
        top->hold_active = random() & 1;
        top->search_ratio = random() & 0x7F;
        top->rd_data = random() & 0xFFFFFF;
    };

    auto edge = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    };

    // reset, asserted asynchronously and released between edges
    auto reset = [&]() {
        garbage();
        top->ce = 0;
        top->phase = 0;
        top->pass_request = 0;
        top->clk = 0;
        top->rst = 1;
        top->eval();
        for (int k = 0; k < 3; k++) edge();
        top->rst = 0;
        top->eval();
    };

    reset();

    long n = 0;
    int hold = R_HOLD;
    int read_value = 0;
    int active_entry = -1;
    size_t next_config = 0;
    long results = 0;

    for (size_t f = 0; f < samples.size(); f++) {
        const Sample& sample = samples[f];

        if (reset_at >= 0 && long(f) == reset_at) {
            reset();
            std::fprintf(log, "reset %ld\n", long(f));
            n = 0;
            hold = R_HOLD;
            active_entry = -1;
        }

        // registers written from this sample on
        bool command = false;
        for (; next_config < config.size() && config[next_config].sample <= long(f); next_config++) {
            const ConfigRecord& r = config[next_config];
            if (r.sample == 0 && r.name != "command") continue;
            if (r.name == "search_ratio") ratio = r.value & 0x7F;
            if (r.name == "command" && (r.value & 1)) command = true;
        }
        if (n == 0 && (control & 1)) command = true;

        if (sample.restart) hold = R_HOLD;

        // stall before the period
        if (stall_percent > 0 && int(random() % 100) < stall_percent) {
            const int length = 1 + int(random() % 3);
            for (int k = 0; k < length; k++) {
                garbage();
                top->ce = 0;
                top->phase = 0;
                top->pass_request = random() & 1;
                top->eval();
                const Outputs before = outputs(*top);
                edge();
                if (outputs(*top) != before) error(n, "an output changed while ce was low");
            }
        }

        // phase 0: the period inputs and the data of the last read
        top->ce = 1;
        top->phase = 0;
        top->sample_n = uint32_t(n);
        top->sample_marker = sample.marker;
        top->sample_restart = sample.restart;
        top->hold_active = hold != 0;
        top->search_ratio = uint32_t(ratio);
        top->pass_request = command;
        top->rd_data = uint32_t(read_value);
        top->eval();
        if (top->entry_start || top->result_valid || top->pass_done)
            error(n, "a pulse output is high in phase 0");
        if (top->power_valid)
            std::fprintf(log, "%ld power %d %d %llu\n", n, int(top->current_entry), int(top->power_lag),
                         (unsigned long long)top->power);
        edge();

        // phase 1: outputs of the period and the search read
        garbage();
        top->ce = 1;
        top->phase = 1;
        top->pass_request = 0;
        top->eval();

        if (top->entry_start) {
            active_entry = top->current_entry;
            std::fprintf(log, "%ld start %d %d\n", n, active_entry, int(top->rd_addr));
        }
        if (sample.restart) active_entry = -1;
        if (active_entry >= 0 && top->rd_entry != active_entry)
            error(n, "history read of copy " + std::to_string(top->rd_entry) + " while entry " +
                         std::to_string(active_entry) + " runs");
        if (top->result_valid) {
            if (top->threshold_busy) error(n, "result presented before the ratio threshold was finished");
            if (top->result_entry != top->current_entry) error(n, "result entry differs from the current entry");
            if (!top->busy) error(n, "result while not busy");
            active_entry = -1;
            std::fprintf(log, "%ld search %d frame=%d pass=%d lag=%d delay=%d bin=%d\n", n, int(top->result_entry),
                         int(top->result_frame), int(top->result_pass), int(top->result_lag),
                         int(top->result_delay), int(top->result_bin));
            results++;
        }
        if (top->pass_done) {
            if (!top->result_valid || top->result_entry != 15) error(n, "pass done without the result of entry 15");
            std::fprintf(log, "%ld done\n", n);
        }
        if (top->power_valid)
            std::fprintf(log, "%ld power %d %d %llu\n", n, int(top->current_entry), int(top->power_lag),
                         (unsigned long long)top->power);
        read_value = history[size_t((top->rd_entry & 3) * HISTORY + top->rd_addr)];
        edge();

        // x[n - 3] is written at the end of this period, after the search read
        if (n >= WRITE_DELAY) {
            const Sample& written = samples[size_t(long(f) - WRITE_DELAY)];
            const long address = (n - WRITE_DELAY) % HISTORY;
            for (int j = 0; j < 4; j++) {
                const int i_part = written.component[2 * j] & 0xFFF, q_part = written.component[2 * j + 1] & 0xFFF;
                history[size_t(j * HISTORY + address)] = (q_part << 12) | i_part;
            }
        }


        if (hold > 0) hold--;
        n++;
    }

    std::fprintf(log, "end %ld\n", n);
    std::fclose(log);
    top->final();
    if (errors) fail(std::to_string(errors) + " protocol errors");
    std::printf("search_bench: %zu samples, %ld results\n", samples.size(), results);
    return 0;
}
