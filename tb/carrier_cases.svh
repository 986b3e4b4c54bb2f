    // QPSK symbols, saturated pilots and cut symbols
    logic [24:0] qpsk_bank [4 * CARRIERS + 1];

    task automatic load_qpsk();
        for (int i = 0; i <= 4 * CARRIERS; i++) qpsk_bank[i] = 25'h1000000;
        require_file("tests/cases/qpsk.hex");
        $readmemh("tests/cases/qpsk.hex", qpsk_bank);
        if (qpsk_bank[4 * CARRIERS - 1][24] || !qpsk_bank[4 * CARRIERS][24]) fail("tests/cases/qpsk.hex is not 4 symbols long");
    endtask

    // symbol command bits 13 to 16, in the model's order
    function automatic void shape_bins(ref logic [23:0] values [], input logic [31:0] command);
        int re, im;
        if (command[14])
            for (int k = 0; k < CARRIERS; k++) values[k] = qpsk_bank[command[1:0] * CARRIERS + k][23:0];
        if (command[13])
            for (int k = 3 * (command[3:0] % 4); k < CARRIERS; k += 12)
                if (!reference.pilot_bit[k]) values[k] = {12'h800, 12'd100};
        repeat (command[16:15])
            for (int k = 0; k < CARRIERS; k++) begin
                re = int'(signed'(values[k][23:12]));
                im = int'(signed'(values[k][11:0]));
                values[k] = {12'(saturate(-im, 12)), 12'(re)};
            end
    endfunction

    // the bank part of the run is the phase program as before, and the QPSK part
    // follows it with a core reset
    task automatic run_phase();
        watchdog_cycles = 1_100_000;
        freq_field_mode = 1;
        run_bank_program("phase");
        $display("phase: bank symbols done, %0d errors", errors);
        load_qpsk();
        load_program("qpsk");
        play_program();
        wait_drain(40000);
        if (expectation_next != expectation_lines) fail("fewer QPSK symbols than the model expects");
    endtask

    task automatic run_cuts();
        watchdog_cycles = 900000;
        run_bank_program("cuts");
    endtask
