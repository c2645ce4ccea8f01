#include "generator.h"

#include <algorithm>
#include <cmath>
#include <memory>
#include <iostream>

#include "commands.h"
#include "fixed.h"
#include "textio.h"

namespace eq {

// the standard distributions differ between libraries, so draws are made from raw engine output
double Gaussian::operator()()
{
    if (have_spare_) {
        have_spare_ = false;
        return spare_;
    }
    const double u1 = (double(engine_() >> 11) + 0.5) * 0x1.0p-53;
    const double u2 = double(engine_() >> 11) * 0x1.0p-53;
    const double radius = std::sqrt(-2.0 * std::log(u1));
    spare_ = radius * std::sin(2.0 * M_PI * u2);
    have_spare_ = true;
    return radius * std::cos(2.0 * M_PI * u2);
}

SymbolStreams make_symbols(const Scenario& scenario)
{
    SymbolStreams symbols;
    double reach = 0.0;
    for (int e = 0; e < 16; e++) {
        reach = std::max(reach, std::fabs(scenario.path_delay(e, 0.0)));
        reach = std::max(reach, std::fabs(scenario.path_delay(e, double(scenario.samples))));
    }
    symbols.margin = int64_t(std::ceil((reach + scenario.pulse_span) / 2.0)) + 2;
    const size_t total = size_t(symbol_count(scenario) + 2 * symbols.margin);

    int p_i[N_PILOT], p_q[N_PILOT];
    const int64_t frame_symbols = N_FRAME / 2;
    std::mt19937_64 engine(scenario.seed);
    for (int stream = 0; stream < 4; stream++) {
        pilot(stream, p_i, p_q);
        symbols.level_i[stream].resize(total);
        symbols.level_q[stream].resize(total);
        for (size_t k = 0; k < total; k++) {
            const int64_t m = int64_t(k) - symbols.margin;
            const uint64_t bits = engine();
            int8_t li = int8_t(2 * int(bits & 15) - 15), lq = int8_t(2 * int((bits >> 4) & 15) - 15);
            const int64_t position = m - scenario.first_marker / 2;
            if (scenario.pilot && position >= 0 && position % frame_symbols < N_PILOT) {
                li = int8_t(9 * p_i[position % frame_symbols]);
                lq = int8_t(9 * p_q[position % frame_symbols]);
            }
            symbols.level_i[stream][k] = li;
            symbols.level_q[stream][k] = lq;
        }
    }
    return symbols;
}

int64_t symbol_count(const Scenario& scenario) { return (scenario.samples + 1) / 2; }

int command_gen(const Options& options)
{
    Scenario scenario;
    scenario.load(options.get("--scenario"));
    const SymbolStreams symbols = make_symbols(scenario);
    const Pulse pulse(scenario.rolloff, scenario.pulse_span);
    const std::vector<double> filter = receive_filter(scenario.rolloff, scenario.pulse_span);

    OutputFile input(options.get("--cin"));
    OutputFile sym(options.get("--sym"));
    std::unique_ptr<OutputFile> truth;
    if (options.has("--truth")) truth.reset(new OutputFile(options.get("--truth")));

    // white noise ahead of the receive filter, one ring of 2 * span + 1 samples per antenna
    Gaussian gaussian(scenario.seed ^ 0x9E3779B97F4A7C15ull);
    const double sigma = std::sqrt(scenario.noise_power() / 2.0);
    const double scale = scenario.scale();
    const int span = scenario.pulse_span;
    const size_t ring = size_t(2 * span + 1);
    std::vector<Complex> white[4];
    for (std::vector<Complex>& w : white) w.assign(ring, 0.0);
    auto draw = [&](int64_t index) {
        for (int j = 0; j < 4; j++) {
            const double re = sigma * gaussian(), im = sigma * gaussian();
            white[j][size_t(index % int64_t(ring))] = Complex(re, im);
        }
    };
    if (scenario.noise)
        for (int64_t k = 0; k < 2 * span; k++) draw(k);
    int64_t clipped = 0;

    for (int64_t n = 0; n < scenario.samples; n++) {
        const double time = double(n);
        if (scenario.noise) draw(n + 2 * span);
        Complex rotation[4];
        for (int i = 0; i < 4; i++) rotation[i] = std::polar(1.0, scenario.carrier_phase(i, time));

        std::ostream& o = input.stream();
        o << (scenario.is_marker(n) ? 1 : 0) << " 0";
        for (int j = 0; j < 4; j++) {
            Complex x = 0.0;
            if (scenario.antenna_signal[j] != 0.0) {
                for (int i = 0; i < 4; i++) {
                    const double tau = scenario.path_delay(4 * i + j, time);
                    const int64_t first = int64_t(std::ceil((time - tau - span) / 2.0));
                    const int64_t last = int64_t(std::floor((time - tau + span) / 2.0));
                    Complex path = 0.0;
                    for (int64_t m = first; m <= last; m++)
                        path += pulse(time - 2.0 * double(m) - tau) * Complex(symbols.i(i, m), symbols.q(i, m));
                    x += scenario.gain(i, j) * rotation[i] * path;
                }
                x *= scenario.antenna_signal[j];
            }

            // receive filter over the white samples n .. n + 2 span, a delay of span that white noise does not see
            if (scenario.noise && scenario.antenna_noise[j] != 0.0) {
                Complex v = 0.0;
                for (int t = 0; t <= 2 * span; t++)
                    v += filter[size_t(t)] * white[j][size_t((n + 2 * span - t) % int64_t(ring))];
                x += scenario.antenna_noise[j] * v;
            }

            int64_t component[2] = {int64_t(std::floor(scale * x.real() + 0.5)), int64_t(std::floor(scale * x.imag() + 0.5))};
            for (int64_t& c : component) {
                if (c > 2047 || c < -2048) clipped++;
                c = sat(c, 12);
            }
            o << ' ' << to_hex(component[0], 12) << ' ' << to_hex(component[1], 12);
        }
        o << '\n';

        if (!(n & 1)) {
            const int64_t m = n >> 1;
            std::ostream& s = sym.stream();
            for (int i = 0; i < 4; i++) s << (i ? " " : "") << int(symbols.i(i, m)) << ' ' << int(symbols.q(i, m));
            s << '\n';
        }

        if (truth && n % 256 == 0) {
            std::ostream& t = truth->stream();
            t << n;
            for (int e = 0; e < 16; e++) t << ' ' << scenario.path_delay(e, time);
            for (int i = 0; i < 4; i++) t << ' ' << std::remainder(scenario.carrier_phase(i, time), 2.0 * M_PI);
            t << '\n';
        }
    }
    input.close();
    sym.close();
    if (truth) truth->close();
    if (clipped) std::cerr << "eqmodel gen: " << clipped << " components clipped\n";
    return 0;
}

}
