localparam int CARRIERS = 5617;
localparam int PILOTS = 1873;

localparam int TMCC_CARRIERS [52] = '{
    70, 133, 233, 410, 476, 587, 697, 787, 947, 1033, 1165, 1289, 1319, 1474,
    1537, 1637, 1814, 1880, 1991, 2101, 2191, 2351, 2437, 2569, 2693, 2723,
    2878, 2941, 3041, 3218, 3284, 3395, 3505, 3595, 3755, 3841, 3973, 4097,
    4127, 4282, 4345, 4445, 4622, 4688, 4799, 4909, 4999, 5159, 5245, 5377,
    5501, 5531};

localparam int AC_CARRIERS [104] = '{
    10, 28, 161, 191, 277, 316, 335, 425, 452, 472, 614, 640, 683, 727, 832,
    853, 868, 953, 1012, 1061, 1088, 1144, 1195, 1277, 1394, 1397, 1414, 1432,
    1565, 1595, 1681, 1720, 1739, 1829, 1856, 1876, 2018, 2044, 2087, 2131,
    2236, 2257, 2272, 2357, 2416, 2465, 2492, 2548, 2599, 2681, 2798, 2801,
    2818, 2836, 2969, 2999, 3085, 3124, 3143, 3233, 3260, 3280, 3422, 3448,
    3491, 3535, 3640, 3661, 3676, 3761, 3820, 3869, 3896, 3952, 4003, 4085,
    4202, 4205, 4222, 4240, 4373, 4403, 4489, 4528, 4547, 4637, 4664, 4684,
    4826, 4852, 4895, 4939, 5044, 5065, 5080, 5165, 5224, 5273, 5300, 5356,
    5407, 5489, 5606, 5609};

localparam int CORDIC_ANGLES [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                      41, 20, 10, 5, 3, 1, 1, 0};

localparam logic [15:0] SYNC_W0 = 16'b0011010111101110;
localparam logic [15:0] SYNC_W1 = 16'b1100101000010001;

typedef struct {
    bit          tag;
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] alternative;
    int          symbol;
    int          carrier;
    bit          loops;
    int          entries;
} expected_word_t;

function automatic int cordic_angle(longint x_in, longint y_in);
    longint x = x_in;
    longint y = y_in;
    longint z = 0;
    longint x_next;
    int shift = 0;
    while ((x >>> shift) < -(64'sd1 << 21) || (x >>> shift) >= (64'sd1 << 21) ||
           (y >>> shift) < -(64'sd1 << 21) || (y >>> shift) >= (64'sd1 << 21))
        shift++;
    x = x >>> shift;
    y = y >>> shift;
    if (x < 0) begin
        x = -x;
        y = -y;
        z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
        x_next = (y >= 0) ? x + (y >>> i) : x - (y >>> i);
        if (y >= 0) begin
            y = y - (x >>> i);
            z = z + CORDIC_ANGLES[i];
        end else begin
            y = y + (x >>> i);
            z = z - CORDIC_ANGLES[i];
        end
        x = x_next;
    end
    return int'(signed'(z[15:0]));
endfunction

function automatic int saturate(int value, int bits);
    int top = (1 << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
endfunction

function automatic logic [63:0] fnv(logic [63:0] digest, logic [63:0] word);
    return (digest ^ word) * 64'h0000_0100_0000_01B3;
endfunction

// carrier path: sequencer, interpolator, pilot extractor, lock and TMCC
class carrier_reference;
    bit pilot_bit [CARRIERS];
    int base_class [CARRIERS];
    bit is_tmcc [CARRIERS];

    int  data_re [CARRIERS][3];
    int  data_im [CARRIERS][3];
    int  latest_re [PILOTS];
    int  latest_im [PILOTS];
    int  previous_re [PILOTS];
    int  previous_im [PILOTS];
    bit  latest_known [PILOTS];
    bit  previous_known [PILOTS];

    logic [23:0] packet [$];
    int  packet_count;
    bit  packet_open;

    int  index;
    bit  known;
    int  match_count;
    int  fill;
    bit  oneseg;
    int  guard;
    bit  loops;
    bit  acquired;
    bit  lock;
    int  inside_count;
    int  outside_count;
    logic [15:0] tmcc_register;
    bit  found;
    int  frame_pos;
    bit  frame_sync;
    int  missed;
    int  restarts;
    int  visible_moves;
    int  reacquires;

    bit  in_symbol;
    int  next_carrier;
    int  n;
    int  fill_now;
    longint phase_sums [4];
    longint sums_re [13];
    longint sums_im [13];
    bit  used [13];
    int  ones;
    int  zeros;
    logic [63:0] digest;
    int  words;
    int  symbols;

    expected_word_t expected [$];

    function new();
        int register_value = 'h7FF;
        int feedback;
        for (int k = 0; k < CARRIERS; k++) begin
            pilot_bit[k] = register_value[0];
            feedback = register_value[0] ^ register_value[2];
            register_value = (register_value >> 1) | (feedback << 10);
            base_class[k] = 0;
            is_tmcc[k] = 0;
        end
        foreach (TMCC_CARRIERS[i]) begin
            base_class[TMCC_CARRIERS[i]] = 3;
            is_tmcc[TMCC_CARRIERS[i]] = 1;
        end
        foreach (AC_CARRIERS[i]) base_class[AC_CARRIERS[i]] = 4;
        base_class[CARRIERS - 1] = 2;
        symbols = 0;
        reset();
    endfunction

    function void reset();
        for (int p = 0; p < PILOTS; p++) begin
            latest_known[p] = 0;
            previous_known[p] = 0;
        end
        packet_open = 0;
        index = 0;
        known = 0;
        match_count = 0;
        fill = 0;
        oneseg = 0;
        guard = 1;
        loops = 1;
        acquired = 0;
        lock = 0;
        inside_count = 0;
        outside_count = 0;
        tmcc_register = 0;
        found = 0;
        frame_pos = 0;
        frame_sync = 0;
        missed = 0;
        in_symbol = 0;
        next_carrier = 0;
        expected.delete();
    endfunction

    function int carrier_class(int k, int symbol);
        if (k <= 5615 && k % 3 == 0 && (k % 12) / 3 == ((symbol % 4) + 4) % 4) return 1;
        return base_class[k];
    endfunction

    function int entry(int k);
        int offset;
        if (!oneseg) return (k / 432 > 12) ? 12 : k / 432;
        offset = k - 2592;
        if (offset < 102) return offset / 34;
        return 3 + (offset - 102) / 33;
    endfunction

    function bit in_mask(int k);
        return !oneseg || (k >= 2592 && k <= 3023);
    endfunction

    // configuration packets
    function void write_registers();
        int address;
        int value;
        for (int i = 1; i <= packet_count; i++) begin
            address = packet[i][23:20];
            value = packet[i][19:0];
            if (address == 0) begin
                if (value[0] != oneseg) fill = 0;
                if (value[2:1] != guard) reacquires++;
                oneseg = value[0];
                guard = value[2:1];
                loops = value[3];
            end
        end
    endfunction

    function void take_tagged(logic [23:0] value);
        logic [23:0] check;
        if (in_symbol) begin
            packet_open = 0;
            return;
        end
        if (!packet_open) begin
            if (value[23:20] == 4'hA && value[15:0] == 0 && value[19:16] >= 1 && value[19:16] <= 8) begin
                packet.delete();
                packet.push_back(value);
                packet_count = value[19:16];
                packet_open = 1;
            end
            return;
        end
        packet.push_back(value);
        if (packet.size() < packet_count + 2) return;
        packet_open = 0;
        check = 0;
        for (int i = 0; i <= packet_count; i++) check ^= packet[i];
        if (check == value) write_registers();
    endfunction

    function void start_symbol(bit moved);
        in_symbol = 1;
        if (moved) begin
            if (fill >= 3) visible_moves++;
            fill = 0;
            restarts++;
        end
        n = index;
        fill_now = fill;
        for (int j = 0; j < 4; j++) phase_sums[j] = 0;
        for (int j = 0; j < 13; j++) begin
            sums_re[j] = 0;
            sums_im[j] = 0;
            used[j] = 0;
        end
        ones = 0;
        zeros = 0;
        digest = 64'hCBF2_9CE4_8422_2325;
        words = 0;
    endfunction

    // a carrier 0 inside a symbol drops the symbol's sums and decisions and
    // restarts the fill counts, as a moved window does
    function void cut_symbol();
        in_symbol = 0;
        next_carrier = 0;
        index = (n + 1) % 4;
        fill = 0;
        restarts++;
    endfunction

    // one untagged word; returns 0 when it breaks the carrier order
    function bit carrier(int k, int re, int im, bit moved);
        int d_re, d_im, e_re, e_im, sign, j, weight, position, band;
        int lower_re, lower_im, upper_re, upper_im, est_re, est_im;
        bit lower_known, upper_known, est_known, valid;
        logic [63:0] word, mask;
        expected_word_t item;
        packet_open = 0;
        if (k == 0 && in_symbol) cut_symbol();
        if (k != next_carrier) return 0;
        if (k == 0) start_symbol(moved);
        next_carrier = (k == CARRIERS - 1) ? 0 : k + 1;
        if (in_mask(k)) begin
            d_re = saturate((re + 2) >>> 2, 10);
            d_im = saturate((im + 2) >>> 2, 10);
            if (k <= 5615 && k % 3 == 0) phase_sums[(k % 12) / 3] += longint'(re) * re + longint'(im) * im;

            est_re = 0;
            est_im = 0;
            est_known = 1;
            if (k % 3 == 0) begin
                position = k / 3;
                sign = pilot_bit[k] ? -1 : 1;
                e_re = sign * re > 2047 ? 2047 : sign * re;
                e_im = sign * im > 2047 ? 2047 : sign * im;
                j = (k % 12) / 3;
                if (j == n % 4) begin
                    lower_re = latest_re[position];
                    lower_im = latest_im[position];
                    lower_known = latest_known[position];
                    upper_re = e_re;
                    upper_im = e_im;
                    upper_known = 1;
                    weight = 1;
                    if (fill_now >= 4) begin
                        band = entry(k);
                        sums_re[band] += (longint'(e_re) * latest_re[position] + longint'(e_im) * latest_im[position]) >>> 8;
                        sums_im[band] += (longint'(e_im) * latest_re[position] - longint'(e_re) * latest_im[position]) >>> 8;
                        used[band] = 1;
                    end
                    previous_re[position] = latest_re[position];
                    previous_im[position] = latest_im[position];
                    previous_known[position] = latest_known[position];
                    latest_re[position] = e_re;
                    latest_im[position] = e_im;
                    latest_known[position] = 1;
                end else begin
                    lower_re = previous_re[position];
                    lower_im = previous_im[position];
                    lower_known = previous_known[position];
                    upper_re = latest_re[position];
                    upper_im = latest_im[position];
                    upper_known = latest_known[position];
                    weight = ((n - j) % 4 + 4) % 4 + 1;
                end
                est_known = lower_known && upper_known;
                if (est_known) begin
                    est_re = (lower_re * (4 - weight) + upper_re * weight + 2) >>> 2;
                    est_im = (lower_im * (4 - weight) + upper_im * weight + 2) >>> 2;
                end
            end

            if (is_tmcc[k] && fill_now >= 1) begin
                if (d_re * data_re[k][0] + d_im * data_im[k][0] < 0) ones++;
                else zeros++;
            end

            if (fill_now >= 3) begin
                valid = (k % 3 == 0) && fill_now == 8;
                if (!valid) begin
                    est_re = 0;
                    est_im = 0;
                    est_known = 1;
                end
                word = 0;
                word[9:0] = data_im[k][2];
                word[19:10] = data_re[k][2];
                word[31:20] = est_im;
                word[43:32] = est_re;
                word[56:44] = k;
                word[58:57] = (n + 1) % 4;
                word[61:59] = carrier_class(k, n + 1);
                word[63] = valid;
                mask = est_known ? '1 : ~(64'hFF_FFFF << 20);
                item.tag = 0;
                item.value = word;
                item.mask = mask;
                item.alternative = word;
                item.symbol = symbols;
                item.carrier = k;
                expected.push_back(item);
                digest = fnv(digest, word & mask);
                words++;
            end

            data_re[k][2] = data_re[k][1];
            data_im[k][2] = data_im[k][1];
            data_re[k][1] = data_re[k][0];
            data_im[k][1] = data_im[k][0];
            data_re[k][0] = d_re;
            data_im[k][0] = d_im;
        end
        if (k == CARRIERS - 1) end_symbol();
        return 1;
    endfunction

    function void end_symbol();
        int measured = 0;
        bit lock_before = lock;
        int entries = 0;
        int pairs = 0;
        longint f_re = 0, f_im = 0, t_re = 0, t_im = 0;
        longint a_re, a_im, b_re, b_im;
        int freq_err, timing_err, position;
        bit bit_valid, bit_value, match, has_position;
        logic [63:0] value, mask, alternative;
        expected_word_t item;

        in_symbol = 0;
        for (int j = 1; j < 4; j++) if (phase_sums[j] > phase_sums[measured]) measured = j;
        fill = (fill + 1 > 8) ? 8 : fill + 1;
        if (measured != n) begin
            index = (measured + 1) % 4;
            fill = 0;
            known = 0;
            match_count = 0;
            restarts++;
        end else begin
            index = (n + 1) % 4;
            match_count++;
            if (match_count >= 2) known = 1;
        end

        for (int j = 0; j < 13; j++) if (used[j]) begin
            entries++;
            f_re += sums_re[j];
            f_im += sums_im[j];
        end
        for (int j = 1; j < 13; j++) if (used[j] && used[j - 1]) begin
            a_re = sums_re[j] >>> 8;
            a_im = sums_im[j] >>> 8;
            b_re = sums_re[j - 1] >>> 8;
            b_im = sums_im[j - 1] >>> 8;
            t_re += a_re * b_re + a_im * b_im;
            t_im += a_im * b_re - a_re * b_im;
            pairs++;
        end
        freq_err = entries ? cordic_angle(f_re, f_im) : 0;
        timing_err = pairs ? cordic_angle(t_re, t_im) : 0;

        if (entries >= 2 && loops && known && acquired) begin
            if (freq_err < 4096 && freq_err > -4096 && timing_err < 4096 && timing_err > -4096) begin
                inside_count++;
                outside_count = 0;
            end else begin
                outside_count++;
                inside_count = 0;
            end
            if (!lock && inside_count >= 4) lock = 1;
            else if (lock && outside_count >= 8) begin
                lock = 0;
                fill = 0;
                acquired = 0;
                restarts++;
                reacquires++;
            end
        end

        bit_valid = ones + zeros > 0;
        bit_value = ones > zeros;
        has_position = found;
        position = (frame_pos + 1) % 204;
        tmcc_register = {tmcc_register[14:0], bit_value};
        match = bit_valid && (tmcc_register == SYNC_W0 || tmcc_register == SYNC_W1);
        if (!frame_sync && match) begin
            if (found && position == 16) begin
                frame_sync = 1;
                missed = 0;
            end
            position = 16;
            has_position = 1;
            found = 1;
        end else if (frame_sync && position == 16) begin
            if (match) missed = 0;
            else begin
                missed++;
                if (missed == 2) frame_sync = 0;
            end
        end
        if (has_position) frame_pos = position;

        value = 0;
        value[31:16] = freq_err;
        value[47:32] = timing_err;
        value[48] = bit_valid;
        value[49] = bit_value;
        value[50] = lock;
        value[53:52] = measured;
        value[54] = known;
        value[55] = frame_sync;
        value[63:56] = frame_pos;
        mask = 64'hFFFF_0000_0000_0000;
        alternative = value;
        alternative[50] = lock_before;

        item.tag = 1;
        item.value = value;
        item.mask = mask;
        item.alternative = alternative;
        item.symbol = symbols;
        item.carrier = -1;
        item.loops = loops;
        item.entries = entries;
        expected.push_back(item);
        symbols++;
    endfunction
endclass
