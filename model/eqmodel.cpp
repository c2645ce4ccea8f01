#include <algorithm>
#include <iostream>
#include <memory>

#include "commands.h"
#include "core.h"
#include "textio.h"

namespace eq {

Options::Options(const std::vector<std::string>& args, const std::vector<std::string>& known)
{
    for (size_t k = 0; k < args.size(); k++) {
        const std::string& name = args[k];
        if (std::find(known.begin(), known.end(), name) == known.end())
            throw InputError("unknown option '" + name + "'");
        if (k + 1 >= args.size()) throw InputError("option " + name + " needs a value");
        values_[name] = args[++k];
    }
}

std::string Options::get(const std::string& name) const
{
    auto it = values_.find(name);
    if (it == values_.end()) throw InputError("missing option " + name);
    return it->second;
}

std::string Options::get(const std::string& name, const std::string& fallback) const
{
    auto it = values_.find(name);
    return it == values_.end() ? fallback : it->second;
}

int64_t Options::get_int(const std::string& name, int64_t fallback) const
{
    auto it = values_.find(name);
    if (it == values_.end()) return fallback;
    int64_t value = 0;
    if (!parse_integer(it->second, value)) throw InputError("option " + name + ": bad integer '" + it->second + "'");
    return value;
}

struct ConfigRecord {
    int64_t sample;
    std::string name;
    uint32_t value;
};

static std::vector<ConfigRecord> read_config(const std::string& path)
{
    std::vector<ConfigRecord> records;
    RecordReader reader(path);
    std::vector<std::string> fields;
    Core probe_names;
    while (reader.next(fields)) {
        if (fields.size() != 3) reader.fail("expected 'N NAME VALUE'");
        const int64_t sample = parse_int(reader, fields[0]);
        const int64_t value = parse_int(reader, fields[2]);
        if (sample < 0) reader.fail("negative sample index");
        if (value < 0 || value > 0xFFFFFFFFll) reader.fail("value outside 32 bits");
        if (!probe_names.write_register(fields[1], 0)) reader.fail("unknown register '" + fields[1] + "'");
        records.push_back({sample, fields[1], uint32_t(value)});
    }
    std::stable_sort(records.begin(), records.end(),
                     [](const ConfigRecord& a, const ConfigRecord& b) { return a.sample < b.sample; });
    return records;
}

int command_run(const Options& options)
{
    RecordReader input(options.get("--cin"));
    std::vector<ConfigRecord> config;
    if (options.has("--cfg")) config = read_config(options.get("--cfg"));

    OutputFile output(options.get("--cout"));
    std::unique_ptr<OutputFile> probe, weights, events;
    if (options.has("--probe")) probe.reset(new OutputFile(options.get("--probe")));
    if (options.has("--probe-weights")) weights.reset(new OutputFile(options.get("--probe-weights")));
    if (options.has("--events")) events.reset(new OutputFile(options.get("--events")));

    // configuration before the first sample, then reset
    Core core;
    size_t next = 0;
    for (const ConfigRecord& r : config)
        if (r.sample == 0 && r.name != "command") core.write_register(r.name, r.value);
    core.reset();
    if (events) core.set_events(&events->stream());

    std::vector<std::string> fields;
    int64_t n = 0;
    while (input.next(fields)) {
        if (fields.size() != 10) input.fail("expected 10 fields 'M R I0 Q0 I1 Q1 I2 Q2 I3 Q3'");
        InputSample in;
        if (fields[0] != "0" && fields[0] != "1") input.fail("marker flag must be 0 or 1");
        if (fields[1] != "0" && fields[1] != "1") input.fail("restart flag must be 0 or 1");
        in.marker = fields[0] == "1";
        in.restart = fields[1] == "1";
        for (int j = 0; j < 4; j++) {
            in.x[j].i = parse_hex(input, fields[size_t(2 + 2 * j)], 12);
            in.x[j].q = parse_hex(input, fields[size_t(3 + 2 * j)], 12);
        }

        for (; next < config.size() && config[next].sample <= n; next++)
            if (!(config[next].sample == 0 && config[next].name != "command"))
                core.write_register(config[next].name, config[next].value);

        const OutputSample out = core.step(in);

        std::ostream& o = output.stream();
        o << out.marker;
        for (int i = 0; i < 4; i++) o << ' ' << to_hex(out.out[i].i, 10) << ' ' << to_hex(out.out[i].q, 10);
        o << '\n';

        if (probe) {
            std::ostream& p = probe->stream();
            p << n;
            for (int i = 0; i < 4; i++) {
                const StreamProbe& s = core.probe(i);
                p << ' ' << s.y.i << ' ' << s.y.q << ' ' << s.z.i << ' ' << s.z.q << ' ' << s.e.i << ' ' << s.e.q;
            }
            p << ' ' << core.probe_mode() << ' ' << core.probe_hold();
            for (int e = 0; e < 16; e++) p << ' ' << core.probe_delay(e);
            p << '\n';
        }
        if (weights) {
            std::ostream& w = weights->stream();
            w << n;
            for (int e = 0; e < 16; e++)
                for (int k = 0; k < 4; k++) w << ' ' << core.probe_weight(e, k).i << ' ' << core.probe_weight(e, k).q;
            w << '\n';
        }
        n++;
    }

    output.close();
    if (probe) probe->close();
    if (weights) weights->close();
    if (events) {
        events->stream() << "# samples=" << n << " search_failures=" << core.search_failures()
                         << " recenter_count=" << core.recenter_count() << " refusal_count=" << core.refusal_count()
                         << "\n";
        events->close();
    }
    return 0;
}

}

static const char* usage =
    "usage: eqmodel run --cin F.cin [--cfg F.cfg] --cout F.cout [--probe F.probe] [--probe-weights F.w] [--events F.ev]\n"
    "       eqmodel gen --scenario S.ini --cin F.cin --sym F.sym [--truth F.truth]\n"
    "       eqmodel snr --scenario S.ini --cout F.cout --sym F.sym [--from N] [--to N] [--window K [--step S]]\n"
    "       eqmodel mmse --scenario S.ini [--delays F] [--leak S]\n"
    "       eqmodel prim cordic A B ANGLE | slice Z | pilot I | lfsr SEED N | energy WI WQ\n"
    "       eqmodel prim recenter E0 E1 E2 E3 TAU | search --cin F.cin --stream I --antenna J --marker M\n";

int main(int argc, char** argv)
{
    if (argc < 2) {
        std::cerr << usage;
        return 2;
    }
    const std::string command = argv[1];
    const std::vector<std::string> args(argv + 2, argv + argc);
    try {
        if (command == "run")
            return eq::command_run(eq::Options(args, {"--cin", "--cfg", "--cout", "--probe", "--probe-weights", "--events"}));
        if (command == "gen") return eq::command_gen(eq::Options(args, {"--scenario", "--cin", "--sym", "--truth"}));
        if (command == "snr")
            return eq::command_snr(eq::Options(args, {"--scenario", "--cout", "--sym", "--from", "--to", "--window", "--step"}));
        if (command == "mmse") return eq::command_mmse(eq::Options(args, {"--scenario", "--delays", "--leak"}));
        if (command == "prim") return eq::command_prim(args);
        std::cerr << "eqmodel: unknown command '" << command << "'\n" << usage;
        return 2;
    } catch (const std::exception& error) {
        std::cerr << "eqmodel " << command << ": " << error.what() << "\n";
        return 1;
    }
}
