#include "scenario.h"

#include <cmath>
#include <sstream>

#include "textio.h"

namespace eq {

static void parse_list(const RecordReader& reader, const std::vector<std::string>& words, double* out, int count)
{
    if (int(words.size()) != 1 && int(words.size()) != count)
        reader.fail("expected 1 or " + std::to_string(count) + " values");
    for (int k = 0; k < count; k++) out[k] = parse_double(reader, words[words.size() == 1 ? 0 : size_t(k)]);
}

void Scenario::load(const std::string& path)
{
    RecordReader reader(path);
    std::vector<std::string> fields;
    bool have_seed = false, have_samples = false, have_snr = false;
    while (reader.next(fields)) {
        if (fields[0][0] == ';') continue;
        std::string text;
        for (const std::string& f : fields) text += f + " ";
        const size_t equals = text.find('=');
        if (equals == std::string::npos) reader.fail("expected 'key = value'");
        std::istringstream left(text.substr(0, equals)), right(text.substr(equals + 1));
        std::string key, extra, word;
        std::vector<std::string> words;
        left >> key;
        while (right >> word) words.push_back(word);
        if (key.empty() || (left >> extra) || words.empty()) reader.fail("expected 'key = value'");
        const std::string& value = words[0];
        auto single = [&]() {
            if (words.size() != 1) reader.fail("key '" + key + "' takes one value");
        };

        if (key == "seed") {
            single();
            const int64_t v = parse_int(reader, value);
            if (v < 0) reader.fail("seed must not be negative");
            seed = uint64_t(v);
            have_seed = true;
        } else if (key == "samples") {
            single();
            samples = parse_int(reader, value);
            if (samples <= 0) reader.fail("samples must be positive");
            have_samples = true;
        } else if (key == "snr_db") {
            single();
            noise = value != "none";
            if (noise) snr_db = parse_double(reader, value);
            have_snr = true;
        } else if (key == "rolloff") {
            single();
            rolloff = parse_double(reader, value);
            if (rolloff <= 0.0 || rolloff > 1.0) reader.fail("rolloff must be in (0, 1]");
        } else if (key == "pulse_span") {
            single();
            pulse_span = int(parse_int(reader, value));
            if (pulse_span < 4 || pulse_span > 256) reader.fail("pulse_span must be 4 to 256");
        } else if (key == "backoff_db") {
            single();
            backoff_db = parse_double(reader, value);
        } else if (key == "first_marker") {
            single();
            first_marker = parse_int(reader, value);
            if (first_marker < 0) reader.fail("first_marker must not be negative");
            if (first_marker & 1) reader.fail("first_marker must be even, a symbol instant");
        } else if (key == "pilot") {
            single();
            if (value != "0" && value != "1") reader.fail("pilot must be 0 or 1");
            pilot = value == "1";
        } else if (key == "delay") {
            parse_list(reader, words, delay, 16);
        } else if (key == "drift_ppm") {
            parse_list(reader, words, drift_ppm, 16);
        } else if (key == "phase_deg") {
            parse_list(reader, words, phase_deg, 4);
        } else if (key == "frequency_hz") {
            parse_list(reader, words, frequency_hz, 4);
        } else if (key == "whole_sample_drift") {
            single();
            if (value != "0" && value != "1") reader.fail("whole_sample_drift must be 0 or 1");
            whole_sample_drift = value == "1";
        } else if (key == "drift_start") {
            single();
            drift_start = parse_int(reader, value);
            if (drift_start < 0) reader.fail("drift_start must not be negative");
        } else if (key == "antenna_signal") {
            parse_list(reader, words, antenna_signal, 4);
        } else if (key == "antenna_noise") {
            parse_list(reader, words, antenna_noise, 4);
        } else if (key == "path_phase_deg") {
            parse_list(reader, words, path_phase_deg, 16);
        } else if (key == "mmse_sample") {
            single();
            mmse_sample = parse_int(reader, value);
        } else {
            reader.fail("unknown key '" + key + "'");
        }
    }
    if (!have_seed || !have_samples || !have_snr) throw InputError(path + ": seed, samples and snr_db are required");
    if (mmse_sample < 0 || mmse_sample >= samples) mmse_sample = samples - 1;
}

double Scenario::carrier_phase(int stream, double n) const
{
    return phase_deg[stream] * M_PI / 180.0 + 2.0 * M_PI * frequency_hz[stream] * n / SAMPLE_RATE;
}

// a path without an extra phase keeps the exact gain of the array, so existing scenarios are unchanged
Complex Scenario::gain(int stream, int antenna) const
{
    const double phase = path_phase_deg[4 * stream + antenna];
    const Complex array = channel_gain(stream, antenna);
    return phase == 0.0 ? array : array * std::polar(1.0, phase * M_PI / 180.0);
}

// four streams of unit gain, level units
double Scenario::signal_power() const { return 4.0 * SYMBOL_POWER; }

double Scenario::noise_power() const { return noise ? signal_power() / std::pow(10.0, snr_db / 10.0) : 0.0; }

double Scenario::scale() const
{
    return 2048.0 * std::pow(10.0, -backoff_db / 20.0) / std::sqrt(signal_power());
}

Complex channel_gain(int stream, int antenna)
{
    const double d = double(stream - antenna);
    return std::polar(1.0, -M_PI * d * d / 4.0);
}

double Pulse::exact(double t, double rolloff)
{
    if (std::fabs(t) < 1e-12) return 1.0;
    const double sinc = std::sin(M_PI * t) / (M_PI * t);
    const double x = 2.0 * rolloff * t;
    if (std::fabs(std::fabs(x) - 1.0) < 1e-9) return M_PI / 4.0 * sinc;
    return sinc * std::cos(M_PI * rolloff * t) / (1.0 - x * x);
}

Pulse::Pulse(double rolloff, int span) : span_(span)
{
    table_.resize(size_t(2 * span * PULSE_STEPS + 2));
    for (size_t k = 0; k < table_.size(); k++) table_[k] = exact((double(k) / PULSE_STEPS - span) / 2.0, rolloff);
}

static double root_raised_cosine(double t, double rolloff)
{
    if (std::fabs(t) < 1e-12) return 1.0 - rolloff + 4.0 * rolloff / M_PI;
    if (std::fabs(std::fabs(t) - 1.0 / (4.0 * rolloff)) < 1e-9)
        return rolloff / std::sqrt(2.0) *
               ((1.0 + 2.0 / M_PI) * std::sin(M_PI / (4.0 * rolloff)) + (1.0 - 2.0 / M_PI) * std::cos(M_PI / (4.0 * rolloff)));
    const double x = 4.0 * rolloff * t;
    return (std::sin(M_PI * t * (1.0 - rolloff)) + x * std::cos(M_PI * t * (1.0 + rolloff))) / (M_PI * t * (1.0 - x * x));
}

std::vector<double> receive_filter(double rolloff, int span)
{
    std::vector<double> taps(size_t(2 * span + 1));
    double energy = 0.0;
    for (int k = -span; k <= span; k++) {
        taps[size_t(k + span)] = root_raised_cosine(k / 2.0, rolloff);
        energy += taps[size_t(k + span)] * taps[size_t(k + span)];
    }
    for (double& tap : taps) tap /= std::sqrt(energy);
    return taps;
}

double receive_correlation(const std::vector<double>& filter, int lag)
{
    lag = std::abs(lag);
    double sum = 0.0;
    for (size_t k = 0; k + size_t(lag) < filter.size(); k++) sum += filter[k] * filter[k + size_t(lag)];
    return sum;
}

double Pulse::operator()(double t) const
{
    if (t <= -span_ || t >= span_) return 0.0;
    const double position = (t + span_) * PULSE_STEPS;
    const size_t index = size_t(position);
    const double fraction = position - double(index);
    return table_[index] + fraction * (table_[index + 1] - table_[index]);
}

}
