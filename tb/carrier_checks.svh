    // tied phase sums
    // Every bin of the symbol has the same value, so the four power sums of
    // the phase search are equal and the lowest phase must be measured. The
    // model's expectation file does not hold this symbol, so only the bench's
    // own reference judges its words.
    localparam logic [11:0] EQUAL_BIN = 12'd300;

    bit equal_status_due = 0;

    task automatic send_equal_symbol();
        logic [23:0] values [] = new[CARRIERS];
        foreach (values[k]) values[k] = {EQUAL_BIN, EQUAL_BIN};
        use_expectation = 0;
        equal_status_due = 1;
        send_symbol(values);
        wait_drain(40000);
        if (equal_status_due) fail("no status word for the symbol of equal bins");
    endtask

    always @(posedge clk) begin
        if (equal_status_due && s_eq_valid && eq_ready && s_eq_tag && rst_n) begin
            if (s_eq_data[53:52] != 2'd0)
                fail($sformatf("equal phase sums: measured symbol index %0d, not the lowest phase 0", s_eq_data[53:52]));
            equal_status_due = 0;
        end
    end

    task automatic carrier_checks_end();
        if (test == "phase") send_equal_symbol();
    endtask
