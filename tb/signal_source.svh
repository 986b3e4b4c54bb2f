localparam real PI = 3.14159265358979323846;
localparam int FFT_SIZE = 8192;

// case constants shared with model/isdbt_model.py
localparam real BIN_SCALE = 600.0;
localparam real FULL_AMPLITUDE = 1.6;
localparam real NARROW_AMPLITUDE = 6.0;
localparam int RESAMPLER_TOLERANCE = 46;

// FARROW_TAPS of isdbt_sync, which places the base sample of the first window
localparam int FARROW_TAPS = 3;
localparam int INTERPOLATION_MARGIN = 3;
localparam int WINDOW_EARLY = 10;
localparam int WINDOW_LATE = 3;
localparam int ACQ_FREQ_TOLERANCE = 48;

// periodic source table in 10-bit LSB, read by 8-tap Lagrange interpolation
real table_re [];
real table_im [];
int  table_length;
real table_time;

function automatic void table_value(real position, output real re, output real im);
    int base = $floor(position);
    real mu = position - base;
    real weight;
    int index;
    re = 0.0;
    im = 0.0;
    if (mu == 0.0) begin
        index = ((base % table_length) + table_length) % table_length;
        re = table_re[index];
        im = table_im[index];
        return;
    end
    for (int node = -3; node <= 4; node++) begin
        weight = 1.0;
        for (int other = -3; other <= 4; other++)
            if (other != node) weight = weight * (mu - other) / (node - other);
        index = (((base + node) % table_length) + table_length) % table_length;
        re += weight * table_re[index];
        im += weight * table_im[index];
    end
endfunction

function automatic int round_saturate(real value, int bits);
    int top = (1 << (bits - 1)) - 1;
    real rounded = $floor(value + 0.5);
    if (rounded > top) return top;
    if (rounded < -top - 1) return -top - 1;
    return int'(rounded);
endfunction

function automatic real gaussian();
    real u1 = ($urandom_range(1, 1 << 30)) / real'(1 << 30);
    real u2 = ($urandom_range(0, (1 << 30) - 1)) / real'(1 << 30);
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
endfunction

// radix-2 transform of fft_re/fft_im in place, forward (exp(-j...))
real fft_re [FFT_SIZE];
real fft_im [FFT_SIZE];
real twiddle_re [FFT_SIZE / 2];
real twiddle_im [FFT_SIZE / 2];

function automatic void fft_prepare();
    for (int i = 0; i < FFT_SIZE / 2; i++) begin
        twiddle_re[i] = $cos(2.0 * PI * i / FFT_SIZE);
        twiddle_im[i] = -$sin(2.0 * PI * i / FFT_SIZE);
    end
endfunction

function automatic void fft_run();
    int j = 0;
    int bit_value;
    real swap, t_re, t_im;
    for (int i = 1; i < FFT_SIZE; i++) begin
        bit_value = FFT_SIZE >> 1;
        while (j & bit_value) begin
            j = j ^ bit_value;
            bit_value = bit_value >> 1;
        end
        j = j | bit_value;
        if (i < j) begin
            swap = fft_re[i];
            fft_re[i] = fft_re[j];
            fft_re[j] = swap;
            swap = fft_im[i];
            fft_im[i] = fft_im[j];
            fft_im[j] = swap;
        end
    end
    for (int size = 2; size <= FFT_SIZE; size = size * 2) begin
        int half = size / 2;
        int step = FFT_SIZE / size;
        for (int start = 0; start < FFT_SIZE; start += size) begin
            for (int k = 0; k < half; k++) begin
                int a = start + k;
                int b = a + half;
                real w_re = twiddle_re[k * step];
                real w_im = twiddle_im[k * step];
                t_re = fft_re[b] * w_re - fft_im[b] * w_im;
                t_im = fft_re[b] * w_im + fft_im[b] * w_re;
                fft_re[b] = fft_re[a] - t_re;
                fft_im[b] = fft_im[a] - t_im;
                fft_re[a] = fft_re[a] + t_re;
                fft_im[a] = fft_im[a] + t_im;
            end
        end
    end
endfunction

// constant input, whose derotated outputs turn by freq_word x 2 pi / 2^24 per sample
localparam real LEVEL = 500.0;
bit level_on = 0;

function automatic bit level_value(output real re, output real im);
    if (!level_on) return 0;
    re = LEVEL;
    im = 0.0;
    return 1;
endfunction
