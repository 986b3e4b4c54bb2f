module isdbt_sync #(
    parameter FARROW_TAPS = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        tuner_clk,
    input  wire        tuner_rst_n,
    input  wire        tuner_valid,
    output wire        tuner_ready,
    input  wire [9:0]  tuner_i,
    input  wire [9:0]  tuner_q,

    output wire        fft_smp_valid,
    input  wire        fft_smp_ready,
    output wire [11:0] fft_smp_i,
    output wire [11:0] fft_smp_q,
    output wire        fft_window,

    input  wire        fft_bin_valid,
    output wire        fft_bin_ready,
    input  wire [11:0] fft_bin_re,
    input  wire [11:0] fft_bin_im,
    input  wire        fft_bin_first,
    input  wire        fft_bin_tag,

    output wire        eq_valid,
    input  wire        eq_ready,
    output wire [63:0] eq_data,
    output wire        eq_tag,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    wire        core_rst_n;

    // tuner to resampler
    wire        fifo_valid;
    wire        fifo_valid_next;
    wire        fifo_ready;
    wire        fifo_ready_next;
    wire [9:0]  fifo_i;
    wire [9:0]  fifo_q;
    wire        tuner_up;
    wire        tuner_up_next;

    // resampler to derotator
    wire        resamp_valid;
    wire        resamp_valid_next;
    wire [11:0] resamp_i;
    wire [11:0] resamp_q;
    wire        smp_hold;
    wire        smp_hold_next;

    // derotator to correlator and fft interface
    wire        derot_valid;
    wire        derot_valid_next;
    wire [11:0] derot_i;
    wire [11:0] derot_q;

    // correlator
    wire        win_load;
    wire [13:0] win_count;
    wire        acq_valid;
    wire        acq_valid_next;
    wire [19:0] acq_freq;
    wire        acq_done;
    wire        pos_valid;
    wire        pos_valid_next;
    wire [7:0]  pos_offset;

    // configuration
    wire        cfg_valid;
    wire        cfg_valid_next;
    wire [23:0] cfg_word;
    wire        cfg_between;
    wire        cfg_between_next;
    wire        cfg_oneseg;
    wire [1:0]  cfg_guard;
    wire        cfg_loops_enable;
    wire [3:0]  cfg_timing_kp;
    wire [3:0]  cfg_timing_ki;
    wire [3:0]  cfg_freq_kp;
    wire [3:0]  cfg_freq_ki;
    wire [11:0] cfg_corr_threshold;
    wire        cfg_reacquire;
    wire        cfg_reacquire_next;
    wire        cfg_mask_change;
    wire        cfg_mask_change_next;

    // bins into the carrier path
    wire        bin_valid;
    wire        bin_valid_next;
    wire        bin_first;
    wire        bin_moved;
    wire [12:0] bin_k;
    wire [11:0] bin_re;
    wire [11:0] bin_im;
    wire        sym_start;
    wire        sym_start_next;
    wire        sym_end;
    wire        sym_end_next;
    wire        carrier_room;
    wire        status_done;

    // sequenced carriers
    wire        car_valid;
    wire [12:0] car_k;
    wire [3:0]  car_entry;
    wire [2:0]  car_class;
    wire [1:0]  car_sym;
    wire        car_wi;
    wire [11:0] car_re;
    wire [11:0] car_im;
    wire [3:0]  car_fill;
    wire        sym_done;
    wire        sym_done_next;
    wire        idx_known;
    wire [1:0]  sym_index;

    // pilot and tmcc feeds
    wire        pil_valid;
    wire        pil_valid_next;
    wire [3:0]  pil_entry;
    wire        pil_cp;
    wire        pil_use;
    wire        pil_use_next;
    wire [11:0] pil_new_re;
    wire [11:0] pil_new_im;
    wire [11:0] pil_old_re;
    wire [11:0] pil_old_im;
    wire        tm_valid;
    wire        tm_valid_next;
    wire        tm_use;
    wire        tm_use_next;
    wire [9:0]  tm_new_re;
    wire [9:0]  tm_new_im;
    wire [9:0]  tm_old_re;
    wire [9:0]  tm_old_im;

    // errors and loops
    wire        err_valid;
    wire        err_valid_next;
    wire [15:0] timing_err;
    wire [15:0] freq_err;
    wire [3:0]  err_entries;
    wire        loop_lock;
    wire        loop_restart;
    wire        loop_restart_next;
    wire        loop_reacquire;
    wire        loop_reacquire_next;
    wire [23:0] ratio_offset;
    wire        phase_step_valid;
    wire        phase_step_valid_next;
    wire [23:0] phase_step;
    wire [19:0] freq_word;
    wire        win_step_valid;
    wire        win_step_valid_next;
    wire [3:0]  win_step;

    // tmcc
    wire        tmcc_bit;
    wire        tmcc_bit_valid;
    wire        frame_sync;
    wire [7:0]  frame_pos;

    // status word, one per symbol
    wire [63:0] status_word;

    reset_sync u_core_rst (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    tuner_if u_tuner (
        .tuner_clk      (tuner_clk),
        .tuner_rst_n    (tuner_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .tuner_valid    (tuner_valid),
        .tuner_ready    (tuner_ready),
        .tuner_i        (tuner_i),
        .tuner_q        (tuner_q),
        .out_valid      (fifo_valid),
        .out_valid_next (fifo_valid_next),
        .out_ready      (fifo_ready),
        .out_ready_next (fifo_ready_next),
        .out_i          (fifo_i),
        .out_q          (fifo_q),
        .tuner_up       (tuner_up),
        .tuner_up_next  (tuner_up_next)
    );

    farrow_resampler #(
        .TAPS (FARROW_TAPS)
    ) u_farrow (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .in_valid              (fifo_valid),
        .in_valid_next         (fifo_valid_next),
        .in_ready              (fifo_ready),
        .in_ready_next         (fifo_ready_next),
        .in_i                  (fifo_i),
        .in_q                  (fifo_q),
        .tuner_up              (tuner_up),
        .tuner_up_next         (tuner_up_next),
        .oneseg                (cfg_oneseg),
        .oneseg_change         (cfg_mask_change),
        .oneseg_change_next    (cfg_mask_change_next),
        .ratio_offset          (ratio_offset),
        .phase_step_valid      (phase_step_valid),
        .phase_step_valid_next (phase_step_valid_next),
        .phase_step            (phase_step),
        .hold                  (smp_hold),
        .hold_next             (smp_hold_next),
        .out_valid             (resamp_valid),
        .out_valid_next        (resamp_valid_next),
        .out_i                 (resamp_i),
        .out_q                 (resamp_q)
    );

    derotator u_derot (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .in_valid       (resamp_valid),
        .in_valid_next  (resamp_valid_next),
        .in_i           (resamp_i),
        .in_q           (resamp_q),
        .freq_word      (freq_word),
        .out_valid      (derot_valid),
        .out_valid_next (derot_valid_next),
        .out_i          (derot_i),
        .out_q          (derot_q)
    );

    gi_correlator u_corr (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .oneseg              (cfg_oneseg),
        .smp_valid           (derot_valid),
        .smp_valid_next      (derot_valid_next),
        .smp_i               (derot_i),
        .smp_q               (derot_q),
        .guard               (cfg_guard),
        .threshold           (cfg_corr_threshold),
        .reacquire           (cfg_reacquire | loop_reacquire),
        .reacquire_next      (cfg_reacquire_next | loop_reacquire_next),
        .win_step_valid      (win_step_valid),
        .win_step_valid_next (win_step_valid_next),
        .win_step            (win_step),
        .win_load            (win_load),
        .win_count           (win_count),
        .acq_valid           (acq_valid),
        .acq_valid_next      (acq_valid_next),
        .acq_freq            (acq_freq),
        .acq_done            (acq_done),
        .pos_valid           (pos_valid),
        .pos_valid_next      (pos_valid_next),
        .pos_offset          (pos_offset)
    );

    fft_if u_fft (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .in_valid         (derot_valid),
        .in_i             (derot_i),
        .in_q             (derot_q),
        .hold             (smp_hold),
        .hold_next        (smp_hold_next),
        .guard            (cfg_guard),
        .win_load         (win_load),
        .win_count        (win_count),
        .win_step_valid   (win_step_valid),
        .win_step         (win_step),
        .fft_smp_valid    (fft_smp_valid),
        .fft_smp_ready    (fft_smp_ready),
        .fft_smp_i        (fft_smp_i),
        .fft_smp_q        (fft_smp_q),
        .fft_window       (fft_window),
        .fft_bin_valid    (fft_bin_valid),
        .fft_bin_ready    (fft_bin_ready),
        .fft_bin_re       (fft_bin_re),
        .fft_bin_im       (fft_bin_im),
        .fft_bin_first    (fft_bin_first),
        .fft_bin_tag      (fft_bin_tag),
        .oneseg           (cfg_oneseg),
        .carrier_room     (carrier_room),
        .status_done      (status_done),
        .bin_valid        (bin_valid),
        .bin_valid_next   (bin_valid_next),
        .bin_first        (bin_first),
        .bin_moved        (bin_moved),
        .bin_k            (bin_k),
        .bin_re           (bin_re),
        .bin_im           (bin_im),
        .sym_start        (sym_start),
        .sym_start_next   (sym_start_next),
        .sym_end          (sym_end),
        .sym_end_next     (sym_end_next),
        .cfg_valid        (cfg_valid),
        .cfg_valid_next   (cfg_valid_next),
        .cfg_word         (cfg_word),
        .cfg_between      (cfg_between),
        .cfg_between_next (cfg_between_next)
    );

    config_decoder u_cfg (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_word         (cfg_word),
        .cfg_between      (cfg_between),
        .cfg_valid_next   (cfg_valid_next),
        .cfg_between_next (cfg_between_next),
        .oneseg           (cfg_oneseg),
        .guard            (cfg_guard),
        .loops_enable     (cfg_loops_enable),
        .timing_kp        (cfg_timing_kp),
        .timing_ki        (cfg_timing_ki),
        .freq_kp          (cfg_freq_kp),
        .freq_ki          (cfg_freq_ki),
        .corr_threshold   (cfg_corr_threshold),
        .reacquire        (cfg_reacquire),
        .reacquire_next   (cfg_reacquire_next),
        .mask_change      (cfg_mask_change),
        .mask_change_next (cfg_mask_change_next)
    );

    carrier_sequencer u_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .bin_valid      (bin_valid),
        .bin_valid_next (bin_valid_next),
        .bin_first      (bin_first),
        .bin_moved      (bin_moved),
        .bin_k          (bin_k),
        .bin_re         (bin_re),
        .bin_im         (bin_im),
        .sym_start      (sym_start),
        .sym_start_next (sym_start_next),
        .sym_end        (sym_end),
        .sym_end_next   (sym_end_next),
        .oneseg         (cfg_oneseg),
        .restart        (cfg_mask_change | loop_restart),
        .restart_next   (cfg_mask_change_next | loop_restart_next),
        .car_valid      (car_valid),
        .car_k          (car_k),
        .car_entry      (car_entry),
        .car_class      (car_class),
        .car_sym        (car_sym),
        .car_wi         (car_wi),
        .car_re         (car_re),
        .car_im         (car_im),
        .car_fill       (car_fill),
        .sym_done       (sym_done),
        .sym_done_next  (sym_done_next),
        .idx_known      (idx_known),
        .sym_index      (sym_index)
    );

    sp_interpolator u_interp (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .car_valid      (car_valid),
        .car_k          (car_k),
        .car_entry      (car_entry),
        .car_class      (car_class),
        .car_sym        (car_sym),
        .car_wi         (car_wi),
        .car_re         (car_re),
        .car_im         (car_im),
        .car_fill       (car_fill),
        .carrier_room   (carrier_room),
        .pil_valid      (pil_valid),
        .pil_valid_next (pil_valid_next),
        .pil_entry      (pil_entry),
        .pil_cp         (pil_cp),
        .pil_use        (pil_use),
        .pil_use_next   (pil_use_next),
        .pil_new_re     (pil_new_re),
        .pil_new_im     (pil_new_im),
        .pil_old_re     (pil_old_re),
        .pil_old_im     (pil_old_im),
        .tm_valid       (tm_valid),
        .tm_valid_next  (tm_valid_next),
        .tm_use         (tm_use),
        .tm_use_next    (tm_use_next),
        .tm_new_re      (tm_new_re),
        .tm_new_im      (tm_new_im),
        .tm_old_re      (tm_old_re),
        .tm_old_im      (tm_old_im),
        .stat_valid     (err_valid),
        .stat_word      (status_word),
        .stat_done      (status_done),
        .eq_valid       (eq_valid),
        .eq_ready       (eq_ready),
        .eq_data        (eq_data),
        .eq_tag         (eq_tag)
    );

    pilot_extractor u_pilot (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pil_valid      (pil_valid),
        .pil_valid_next (pil_valid_next),
        .pil_entry      (pil_entry),
        .pil_cp         (pil_cp),
        .pil_use        (pil_use),
        .pil_use_next   (pil_use_next),
        .pil_new_re     (pil_new_re),
        .pil_new_im     (pil_new_im),
        .pil_old_re     (pil_old_re),
        .pil_old_im     (pil_old_im),
        .sym_start      (sym_start),
        .sym_start_next (sym_start_next),
        .sym_done       (sym_done),
        .sym_done_next  (sym_done_next),
        .err_valid      (err_valid),
        .err_valid_next (err_valid_next),
        .timing_err     (timing_err),
        .freq_err       (freq_err),
        .err_entries    (err_entries)
    );

    sync_loops u_loops (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .loops_enable          (cfg_loops_enable & idx_known),
        .oneseg                (cfg_oneseg),
        .timing_kp             (cfg_timing_kp),
        .timing_ki             (cfg_timing_ki),
        .freq_kp               (cfg_freq_kp),
        .freq_ki               (cfg_freq_ki),
        .err_valid             (err_valid),
        .err_valid_next        (err_valid_next),
        .timing_err            (timing_err),
        .freq_err              (freq_err),
        .err_entries           (err_entries),
        .acq_valid             (acq_valid),
        .acq_valid_next        (acq_valid_next),
        .acq_freq              (acq_freq),
        .acq_done              (acq_done),
        .pos_valid             (pos_valid),
        .pos_valid_next        (pos_valid_next),
        .pos_offset            (pos_offset),
        .ratio_offset          (ratio_offset),
        .phase_step_valid      (phase_step_valid),
        .phase_step_valid_next (phase_step_valid_next),
        .phase_step            (phase_step),
        .freq_word             (freq_word),
        .win_step_valid        (win_step_valid),
        .win_step_valid_next   (win_step_valid_next),
        .win_step              (win_step),
        .lock                  (loop_lock),
        .restart               (loop_restart),
        .restart_next          (loop_restart_next),
        .reacquire             (loop_reacquire),
        .reacquire_next        (loop_reacquire_next)
    );

    tmcc_decoder u_tmcc (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .oneseg         (cfg_oneseg),
        .tm_valid       (tm_valid),
        .tm_valid_next  (tm_valid_next),
        .tm_use         (tm_use),
        .tm_use_next    (tm_use_next),
        .tm_new_re      (tm_new_re),
        .tm_new_im      (tm_new_im),
        .tm_old_re      (tm_old_re),
        .tm_old_im      (tm_old_im),
        .sym_start      (sym_start),
        .sym_start_next (sym_start_next),
        .sym_done       (sym_done),
        .sym_done_next  (sym_done_next),
        .tmcc_bit       (tmcc_bit),
        .tmcc_bit_valid (tmcc_bit_valid),
        .frame_sync     (frame_sync),
        .frame_pos      (frame_pos)
    );

    assign status_word = {
        frame_pos,
        frame_sync,
        idx_known,
        sym_index,
        acq_done,
        loop_lock,
        tmcc_bit,
        tmcc_bit_valid,
        timing_err,
        freq_err,
        freq_word[19:4]
    };

    // chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
