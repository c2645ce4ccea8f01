#include <algorithm>
#include <iostream>

#include "commands.h"
#include "fixed.h"
#include "textio.h"

namespace eq {

static int64_t argument(const std::vector<std::string>& args, size_t index)
{
    if (index >= args.size()) throw InputError("prim " + args[0] + ": missing argument");
    int64_t value = 0;
    if (!parse_integer(args[index], value)) throw InputError("prim " + args[0] + ": bad integer '" + args[index] + "'");
    return value;
}

static void expect_count(const std::vector<std::string>& args, size_t count)
{
    if (args.size() != count + 1)
        throw InputError("prim " + args[0] + ": expected " + std::to_string(count) + " arguments");
}

static int prim_search(const std::vector<std::string>& args)
{
    const Options options(std::vector<std::string>(args.begin() + 1, args.end()),
                          {"--cin", "--stream", "--antenna", "--marker"});
    const int64_t stream = options.get_int("--stream", -1);
    const int64_t antenna = options.get_int("--antenna", -1);
    const int64_t marker = options.get_int("--marker", -1);
    if (stream < 0 || stream > 3) throw InputError("prim search: --stream must be 0 to 3");
    if (antenna < 0 || antenna > 3) throw InputError("prim search: --antenna must be 0 to 3");
    if (marker < 0) throw InputError("prim search: --marker must be a sample index");

    RecordReader input(options.get("--cin"));
    std::vector<int32_t> x_i, x_q;
    std::vector<std::string> fields;
    while (input.next(fields)) {
        if (fields.size() != 10) input.fail("expected 10 fields 'M R I0 Q0 I1 Q1 I2 Q2 I3 Q3'");
        x_i.push_back(int32_t(parse_hex(input, fields[size_t(2 + 2 * antenna)], 12)));
        x_q.push_back(int32_t(parse_hex(input, fields[size_t(3 + 2 * antenna)], 12)));
    }
    if (marker + SEARCH_READ > int64_t(x_i.size()))
        throw InputError("prim search: the file ends before marker + " + std::to_string(SEARCH_READ - 1));

    const SearchResult result = correlate(&x_i[size_t(marker)], &x_q[size_t(marker)], int(stream), 14);
    for (int l = 0; l < N_LAG; l++) std::cout << result.power[l] << "\n";
    std::cout << "lag " << result.lag << "\n" << "result " << (result.pass ? "pass" : "fail") << "\n";
    std::cout << "half " << result.half << "\n"
              << "delay " << std::clamp(F - 1 - result.lag - result.half, D_MIN, D_MAX) << "\n"
              << "weight " << result.weight.i << " " << result.weight.q << "\n"
              << "bin " << result.bin << "\n";
    return 0;
}

int command_prim(const std::vector<std::string>& args)
{
    if (args.empty()) throw InputError("prim needs a primitive name");
    const std::string& name = args[0];

    if (name == "cordic") {
        expect_count(args, 3);
        const Cplx out = cordic({argument(args, 1), argument(args, 2)}, uint32_t(argument(args, 3) & 0xFFFF));
        std::cout << out.i << " " << out.q << "\n";
    } else if (name == "slice") {
        expect_count(args, 1);
        std::cout << slice(argument(args, 1)) << "\n";
    } else if (name == "pilot") {
        expect_count(args, 1);
        const int64_t stream = argument(args, 1);
        if (stream < 0 || stream > 3) throw InputError("prim pilot: stream must be 0 to 3");
        int p_i[N_PILOT], p_q[N_PILOT];
        pilot(int(stream), p_i, p_q);
        for (int k = 0; k < N_PILOT; k++) std::cout << p_i[k] << " " << p_q[k] << "\n";
    } else if (name == "lfsr") {
        expect_count(args, 2);
        const int64_t seed = argument(args, 1), count = argument(args, 2);
        if (seed < 0 || seed > 0xFFFF) throw InputError("prim lfsr: seed must be 16 bits");
        if (count < 0) throw InputError("prim lfsr: negative count");
        uint32_t state = uint32_t(seed);
        for (int64_t k = 0; k < count; k++) std::cout << lfsr_step(state) << "\n";
    } else if (name == "energy") {
        expect_count(args, 2);
        std::cout << tap_energy(argument(args, 1), argument(args, 2)) << "\n";
    } else if (name == "recenter") {
        expect_count(args, 5);
        const int64_t energy[4] = {argument(args, 1), argument(args, 2), argument(args, 3), argument(args, 4)};
        std::cout << recenter_shift(energy, int(argument(args, 5))) << "\n";
    } else if (name == "project") {
        expect_count(args, 9);
        const int64_t shift = argument(args, 1);
        if (shift < -2 || shift > 2 || shift == 0) throw InputError("prim project: shift must be -2, -1, 1 or 2");
        Cplx in[4], out[4];
        for (int k = 0; k < 4; k++) {
            in[k] = {argument(args, size_t(2 + 2 * k)), argument(args, size_t(3 + 2 * k))};
            if (in[k].i != sat(in[k].i, 24) || in[k].q != sat(in[k].q, 24))
                throw InputError("prim project: weights must be 24-bit");
        }
        project(int(shift), in, out);
        for (int k = 0; k < 4; k++) std::cout << out[k].i << " " << out[k].q << "\n";
    } else if (name == "search") {
        return prim_search(args);
    } else {
        throw InputError("unknown primitive '" + name + "'");
    }
    return 0;
}

}
