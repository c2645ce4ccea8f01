#include <array>
#include <climits>
#include <cmath>
#include <cstdio>
#include <iostream>

#include "commands.h"
#include "fixed.h"
#include "generator.h"
#include "scenario.h"
#include "textio.h"

namespace eq {

struct ErrorSums {
    double signal[4] = {0, 0, 0, 0};
    double error[4] = {0, 0, 0, 0};
    int64_t count = 0;
};

static std::string decibels(double signal, double error)
{
    if (error <= 0.0) return "inf";
    char text[32];
    std::snprintf(text, sizeof text, "%.2f", 10.0 * std::log10(signal / error));
    return text;
}

int command_snr(const Options& options)
{
    Scenario scenario;
    scenario.load(options.get("--scenario"));
    const int64_t from = options.get_int("--from", 0);
    const int64_t window = options.get_int("--window", 0);
    const int64_t to = options.get_int("--to", INT64_MAX);
    const int64_t step = options.get_int("--step", window);
    if (from < 0) throw InputError("--from must not be negative");
    if (to <= from) throw InputError("--to must be above --from");
    if (window < 0) throw InputError("--window must not be negative");
    if (options.has("--step") && (window == 0 || step <= 0 || window % step != 0))
        throw InputError("--step needs --window and must divide it");
    const bool sliding = options.has("--step") && step != window;

    // transmitted levels
    std::vector<std::array<int, 8>> levels;
    {
        RecordReader reader(options.get("--sym"));
        std::vector<std::string> fields;
        while (reader.next(fields)) {
            if (fields.size() != 8) reader.fail("expected 8 level indices");
            std::array<int, 8> row;
            for (size_t k = 0; k < 8; k++) {
                const int64_t v = parse_int(reader, fields[k]);
                if (v < -15 || v > 15 || (v & 1) == 0) reader.fail("level index must be odd, -15 to 15");
                row[k] = int(v);
            }
            levels.push_back(row);
        }
    }

    RecordReader reader(options.get("--cout"));
    std::vector<std::string> fields;
    ErrorSums total, part;
    int64_t n = 0, output_marker = -1, window_start = from;
    auto flush = [&](int64_t start) {
        if (part.count == 0) return;
        std::cout << "window " << start;
        for (int i = 0; i < 4; i++) std::cout << ' ' << decibels(part.signal[i], part.error[i]);
        std::cout << '\n';
    };

    // sliding windows: sums per step, a window printed once its last step is complete
    std::vector<ErrorSums> steps;
    auto close_step = [&](int64_t index) {
        steps.push_back(part);
        part = ErrorSums();
        const size_t count = size_t(window / step);
        if (steps.size() < count) return;
        ErrorSums sum;
        for (size_t k = steps.size() - count; k < steps.size(); k++) {
            for (int i = 0; i < 4; i++) {
                sum.signal[i] += steps[k].signal[i];
                sum.error[i] += steps[k].error[i];
            }
            sum.count += steps[k].count;
        }
        if (sum.count == 0) return;
        std::cout << "window " << from + (index + 1) * step - window;
        for (int i = 0; i < 4; i++) std::cout << ' ' << decibels(sum.signal[i], sum.error[i]);
        std::cout << '\n';
    };

    while (reader.next(fields)) {
        if (fields.size() != 9) reader.fail("expected 9 fields 'M I0 Q0 I1 Q1 I2 Q2 I3 Q3'");
        if (fields[0] != "0" && fields[0] != "1") reader.fail("marker flag must be 0 or 1");
        int64_t out[8];
        for (size_t k = 0; k < 8; k++) out[k] = parse_hex(reader, fields[k + 1], 10);
        if (fields[0] == "1") output_marker = n;

        if (sliding && n > from && (n - from) % step == 0) {
            close_step((n - from) / step - 1);
        } else if (!sliding && window > 0 && n >= from && n >= window_start + window) {
            flush(window_start);
            part = ErrorSums();
            window_start += window * ((n - window_start) / window);
        }

        // output sample M + F + u carries frame symbol u / 2 at even u
        const int64_t u = n - output_marker;
        const int64_t symbol = (output_marker - F + u) / 2;
        const bool data = !(scenario.pilot && u < 2 * N_PILOT);
        const bool instant = output_marker >= F && !(u & 1) && !((output_marker - F) & 1);
        if (output_marker >= 0 && instant && n >= from && n < to && data && symbol >= 0 && symbol < int64_t(levels.size())) {
            for (int i = 0; i < 4; i++) {
                const double ref_i = 16.0 * levels[size_t(symbol)][size_t(2 * i)];
                const double ref_q = 16.0 * levels[size_t(symbol)][size_t(2 * i + 1)];
                const double err_i = double(out[2 * i]) - ref_i, err_q = double(out[2 * i + 1]) - ref_q;
                for (ErrorSums* sums : {&total, &part}) {
                    sums->signal[i] += ref_i * ref_i + ref_q * ref_q;
                    sums->error[i] += err_i * err_i + err_q * err_q;
                }
            }
            total.count++;
            part.count++;
        }
        n++;
    }
    if (sliding && n > from && (n - from) % step == 0) close_step((n - from) / step - 1);
    if (window > 0 && !sliding) flush(window_start);
    if (total.count == 0) throw InputError("no data symbols to measure");
    for (int i = 0; i < 4; i++)
        std::cout << "stream " << i << " snr_db " << decibels(total.signal[i], total.error[i]) << " symbols "
                  << total.count << '\n';
    return 0;
}

}
