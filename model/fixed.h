#pragma once

#include <cstdint>

namespace eq {

struct Cplx {
    int64_t i = 0;
    int64_t q = 0;
};

inline int64_t asr(int64_t v, int s) { return v >> s; }

inline int64_t rnd(int64_t v, int s) { return s > 0 ? (v + (int64_t(1) << (s - 1))) >> s : v; }

inline int64_t sat(int64_t v, int bits)
{
    const int64_t hi = (int64_t(1) << (bits - 1)) - 1;
    const int64_t lo = -(int64_t(1) << (bits - 1));
    return v > hi ? hi : (v < lo ? lo : v);
}

inline Cplx sat(Cplx v, int bits) { return {sat(v.i, bits), sat(v.q, bits)}; }
inline Cplx rnd(Cplx v, int s) { return {rnd(v.i, s), rnd(v.q, s)}; }
inline int64_t sgn(int64_t v) { return v >= 0 ? 1 : -1; }

// constants of the equalizer algorithm
constexpr int F = 128;
constexpr int D_MIN = 4;
constexpr int D_MAX = 255;
constexpr int D_DEF = 95;
constexpr int L = 16;
constexpr int L_P = 6;
constexpr int W = L + 6;
constexpr int N_GAP = 2051;
constexpr int N_PILOT = 256;
constexpr int N_LAG = 64;
constexpr int SEARCH_READ = 2 * N_PILOT + N_LAG - 2;
constexpr int T_SEARCH = 608;
constexpr int A_MAX = 3520;
constexpr int64_t C_INIT = int64_t(11) << 42;
constexpr int R_HOLD = D_MAX + L + 5;
constexpr int N_FRAME = 2048;
constexpr int U_NONE = 4095;
constexpr int S_LEAK = 10;
constexpr int STAGE_BLOCK = 64;

// a peak whose larger neighbour has at least LOAD_THRESHOLD / 32 of its power is fractional
constexpr int64_t LOAD_THRESHOLD = 23;

// primitives
Cplx cordic(Cplx in, uint32_t angle);
int64_t slice(int64_t z);
void pilot(int stream, int out_i[N_PILOT], int out_q[N_PILOT]);
int lfsr_step(uint32_t& state);
int64_t tap_energy(int64_t w_i, int64_t w_q);
int recenter_shift(const int64_t energy[4], int tau);

struct SearchResult {
    int64_t power[N_LAG];
    int lag = 0;
    int half = 0;
    int bin = 0;
    int64_t neighbour = 0;
    bool pass = false;
    Cplx weight;
};

// x_i, x_q hold the SEARCH_READ samples from the marker on
SearchResult correlate(const int32_t* x_i, const int32_t* x_q, int stream, int ratio);

// weights after a switch by shift s in -2..2, s != 0
void project(int shift, const Cplx in[4], Cplx out[4]);

// the four weights of a peak load from the peak weight, its bin and its tap
void load(int bin, int tap, Cplx weight, Cplx out[4]);

}
