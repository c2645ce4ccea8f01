#include <cmath>
#include <cstdio>
#include <iostream>

#include "commands.h"
#include "fixed.h"
#include "scenario.h"
#include "textio.h"

namespace eq {

using Matrix = std::vector<std::vector<Complex>>;

// solves a x = b by Gaussian elimination with partial pivoting
static std::vector<Complex> solve(Matrix a, std::vector<Complex> b)
{
    const size_t size = b.size();
    for (size_t col = 0; col < size; col++) {
        size_t pivot = col;
        for (size_t row = col + 1; row < size; row++)
            if (std::abs(a[row][col]) > std::abs(a[pivot][col])) pivot = row;
        std::swap(a[col], a[pivot]);
        std::swap(b[col], b[pivot]);
        for (size_t row = col + 1; row < size; row++) {
            const Complex factor = a[row][col] / a[col][col];
            for (size_t k = col; k < size; k++) a[row][k] -= factor * a[col][k];
            b[row] -= factor * b[col];
        }
    }
    std::vector<Complex> x(size);
    for (size_t row = size; row-- > 0;) {
        Complex sum = b[row];
        for (size_t k = row + 1; k < size; k++) sum -= a[row][k] * x[k];
        x[row] = sum / a[row][row];
    }
    return x;
}

// gain of the CORDIC, which enters the LMS loop twice
static double cordic_gain()
{
    double gain = 1.0;
    for (int i = 0; i < 12; i++) gain *= std::sqrt(1.0 + std::ldexp(1.0, -2 * i));
    return gain;
}

// the regularization that leakage asr(w_ext, S) gives, gamma = 2^(19 - S) / G^2 raw LSB^2, in level units
static double leak_gamma(const Scenario& scenario, int shift)
{
    const double gain = cordic_gain();
    return std::ldexp(1.0, 19 - shift) / (gain * gain) / (scenario.scale() * scenario.scale());
}

struct MmseResult {
    double mmse_db;
    double leak_db;
    double weight;
    double leak_weight;
};

// largest tap of level-unit weights as a multiplier weight, 1.0 = 2^14: w = 2^19 / (G · A) · w_level
static double largest_tap(const Scenario& scenario, const std::vector<Complex>& weights)
{
    double largest = 0.0;
    for (const Complex& w : weights) largest = std::max(largest, std::abs(w));
    return largest * 32.0 / (cordic_gain() * scenario.scale());
}

static double snr_db(const Matrix& covariance, const std::vector<Complex>& target, const std::vector<Complex>& weights)
{
    const size_t taps = target.size();
    Complex error = SYMBOL_POWER;
    for (size_t r = 0; r < taps; r++) {
        error -= 2.0 * std::real(std::conj(weights[r]) * target[r]);
        for (size_t c = 0; c < taps; c++) error += std::conj(weights[r]) * covariance[r][c] * weights[c];
    }
    return 10.0 * std::log10(SYMBOL_POWER / error.real());
}

static MmseResult mmse_snr(const Scenario& scenario, const Pulse& pulse, int stream, const int delays[16], double n,
                           double gamma)
{
    const int taps = 16;
    const int span = pulse.span();

    // sampled responses of every stream's symbol u, relative to the symbol at output sample n - F
    Matrix covariance(taps, std::vector<Complex>(taps, 0.0));
    std::vector<Complex> target(taps, 0.0);
    const double quantization = 1.0 / 6.0 / (scenario.scale() * scenario.scale());
    const std::vector<double> filter = receive_filter(scenario.rolloff, span);

    for (int q = 0; q < 4; q++) {
        double lowest = 1e9, highest = -1e9;
        for (int j = 0; j < 4; j++) {
            const double tau = scenario.path_delay(4 * q + j, n);
            lowest = std::min(lowest, F - delays[4 * stream + j] - 3 - tau);
            highest = std::max(highest, F - delays[4 * stream + j] - tau);
        }
        const int64_t first = int64_t(std::floor((lowest - span) / 2.0)) - 1;
        const int64_t last = int64_t(std::ceil((highest + span) / 2.0)) + 1;
        for (int64_t u = first; u <= last; u++) {
            std::vector<Complex> response(taps);
            for (int j = 0; j < 4; j++) {
                const double tau = scenario.path_delay(4 * q + j, n);
                for (int k = 0; k < 4; k++)
                    response[size_t(4 * j + k)] = scenario.antenna_signal[j] * scenario.gain(q, j) *
                                                  pulse(double(F - delays[4 * stream + j] - k) - 2.0 * double(u) - tau);
            }
            for (int r = 0; r < taps; r++)
                for (int c = 0; c < taps; c++)
                    covariance[size_t(r)][size_t(c)] += SYMBOL_POWER * response[size_t(r)] * std::conj(response[size_t(c)]);
            if (q == stream && u == 0)
                for (int r = 0; r < taps; r++) target[size_t(r)] = SYMBOL_POWER * response[size_t(r)];
        }
    }

    // noise shaped by the receive filter within an antenna, quantization white
    for (int j = 0; j < 4; j++) {
        const double noise = scenario.noise_power() * scenario.antenna_noise[j] * scenario.antenna_noise[j];
        for (int a = 0; a < 4; a++) {
            for (int b = 0; b < 4; b++)
                covariance[size_t(4 * j + a)][size_t(4 * j + b)] += noise * receive_correlation(filter, b - a);
            covariance[size_t(4 * j + a)][size_t(4 * j + a)] += quantization;
        }
    }

    const std::vector<Complex> weights = solve(covariance, target);
    Complex explained = 0.0;
    for (int r = 0; r < taps; r++) explained += std::conj(target[size_t(r)]) * weights[size_t(r)];
    const double error = SYMBOL_POWER - explained.real();
    MmseResult result = {10.0 * std::log10(SYMBOL_POWER / error), 0.0, largest_tap(scenario, weights), 0.0};

    // regularized optimum judged on the true covariance
    if (gamma > 0.0) {
        Matrix loaded = covariance;
        for (int r = 0; r < taps; r++) loaded[size_t(r)][size_t(r)] += gamma;
        const std::vector<Complex> regularized = solve(loaded, target);
        result.leak_db = snr_db(covariance, target, regularized);
        result.leak_weight = largest_tap(scenario, regularized);
    }
    return result;
}

static void read_delays(const std::string& path, int delays[16], int64_t& sample)
{
    RecordReader reader(path);
    std::vector<std::string> fields, last;
    int64_t line = 0;
    while (reader.next(fields)) {
        if (fields.size() != 16 && fields.size() != 43) reader.fail("expected 16 delays or a probe record");
        last = fields;
        line = reader.line();
    }
    if (last.empty()) throw InputError(path + ": no delays");
    const size_t first = last.size() == 43 ? 27 : 0;
    for (int e = 0; e < 16; e++) {
        int64_t value = 0;
        if (!parse_integer(last[first + size_t(e)], value) || value < D_MIN || value > D_MAX)
            throw InputError(path + ":" + std::to_string(line) + ": bad delay '" + last[first + size_t(e)] + "'");
        delays[e] = int(value);
    }
    if (last.size() == 43 && !parse_integer(last[0], sample))
        throw InputError(path + ":" + std::to_string(line) + ": bad sample index");
}

int command_mmse(const Options& options)
{
    Scenario scenario;
    scenario.load(options.get("--scenario"));
    const Pulse pulse(scenario.rolloff, scenario.pulse_span);
    const bool leak = options.has("--leak");
    const int64_t shift = options.get_int("--leak", 0);
    if (leak && (shift < 0 || shift > 19)) throw InputError("--leak must be 0 to 19");

    // without a delay file, the delays a search would find at the scenario's mmse_sample
    int64_t sample = scenario.mmse_sample;
    int delays[16];
    if (options.has("--delays")) {
        read_delays(options.get("--delays"), delays, sample);
    } else {
        for (int e = 0; e < 16; e++) {
            // a path between two lags puts its later neighbor above its earlier one
            const double tau = scenario.path_delay(e, double(sample));
            const int lag = int(std::floor(tau + 0.5));
            const int half = tau > double(lag) ? 1 : 0;
            delays[e] = std::max(D_MIN, std::min(D_MAX, F - 1 - lag - half));
        }
    }

    std::cout << "sample " << sample << " delays";
    for (int e = 0; e < 16; e++) std::cout << ' ' << delays[e];
    std::cout << '\n';
    const double gamma = leak ? leak_gamma(scenario, int(shift)) : 0.0;
    if (leak) {
        char text[96];
        std::snprintf(text, sizeof text, "leak %d gamma %.6g gamma_over_p %.6g", int(shift), gamma,
                      gamma / scenario.signal_power());
        std::cout << text << '\n';
    }
    for (int i = 0; i < 4; i++) {
        const MmseResult result = mmse_snr(scenario, pulse, i, delays, double(sample), gamma);
        char text[64];
        std::snprintf(text, sizeof text, "%.2f", result.mmse_db);
        std::cout << "stream " << i << " mmse_snr_db " << text;
        if (leak) {
            std::snprintf(text, sizeof text, " leak_snr_db %.2f weight %.4f leak_weight %.4f", result.leak_db,
                          result.weight, result.leak_weight);
            std::cout << text;
        }
        std::cout << '\n';
    }
    return 0;
}

}
