#pragma once

#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdint>
#include <string>
#include <vector>

namespace eq {

using Complex = std::complex<double>;

constexpr double SAMPLE_RATE = 25e6;

struct Scenario {
    uint64_t seed = 1;
    int64_t samples = 0;
    double snr_db = 30.0;
    bool noise = true;
    double rolloff = 0.25;
    int pulse_span = 32;
    double backoff_db = 12.0;
    int64_t first_marker = 0;
    bool pilot = true;
    double delay[16] = {};
    double drift_ppm[16] = {};
    double phase_deg[4] = {};
    double frequency_hz[4] = {};
    double antenna_signal[4] = {1, 1, 1, 1};
    double antenna_noise[4] = {1, 1, 1, 1};
    double path_phase_deg[16] = {};
    int64_t mmse_sample = -1;

    void load(const std::string& path);

    bool whole_sample_drift = false;
    int64_t drift_start = 0;

    double path_delay(int entry, double n) const
    {
        const double drift = drift_ppm[entry] * 1e-6 * std::max(0.0, n - double(drift_start));
        return delay[entry] + (whole_sample_drift ? std::floor(drift) : drift);
    }
    double carrier_phase(int stream, double n) const;
    Complex gain(int stream, int antenna) const;
    bool is_marker(int64_t n) const { return n >= first_marker && (n - first_marker) % 2048 == 0; }
    double signal_power() const;
    double noise_power() const;
    double scale() const;
};

// channel of the line-of-sight array, stream i to antenna j
Complex channel_gain(int stream, int antenna);

// raised-cosine overall pulse of two samples per symbol, truncated to the span in samples
class Pulse {
public:
    Pulse(double rolloff, int span);
    double operator()(double t) const;
    int span() const { return span_; }

private:
    static double exact(double t, double rolloff);
    int span_;
    std::vector<double> table_;
};

// root-raised-cosine receive filter taps for k = -span .. span samples, unit energy
std::vector<double> receive_filter(double rolloff, int span);

// its autocorrelation at lag d samples
double receive_correlation(const std::vector<double>& filter, int lag);

constexpr int PULSE_STEPS = 4096;
constexpr double SYMBOL_POWER = 170.0;

}
