// ---------------------------------------------------------------------
// bank_profiles.sv
// Functions per limit profile and sum of minimums
// ---------------------------------------------------------------------

module bank_profiles
    import rxcm_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic        profile_change,
    input  logic [2:0]  profile_old,
    input  logic [2:0]  profile_new,

    input  logic [63:0] cfg_min_posted,
    input  logic [63:0] cfg_min_nonposted,

    output logic [17:0] min_sum
);

    // -----------------------------------------------------------------
    // Functions per profile
    // -----------------------------------------------------------------

    logic [PROFILES-1:0][9:0] count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count    <= '0;
            count[0] <= 10'(BANK_FUNCTIONS);
        end else if (profile_change) begin
            count[profile_old] <= count[profile_old] - 10'd1;
            count[profile_new] <= count[profile_new] + 10'd1;
        end
    end

    // -----------------------------------------------------------------
    // Minimums
    // -----------------------------------------------------------------

    // min_sum is kept equal to the sum of count times counted, and counted
    // follows the configured minimum one profile at a time.
    logic [PROFILES-1:0][8:0] minimum;
    logic [PROFILES-1:0][8:0] counted;
    logic [PROFILES-1:0]      changed;
    logic [PROFILES-1:0][17:0] change;

    always_ff @(posedge clk) begin
        for (int p = 0; p < PROFILES; p++) begin
            minimum[p] <= 9'(cfg_min_posted[8 * p +: 8]) + 9'(cfg_min_nonposted[8 * p +: 8]);
        end
    end

    always_comb begin
        for (int p = 0; p < PROFILES; p++) begin
            changed[p] = minimum[p] != counted[p];
            change[p]  = 18'(minimum[p]) - 18'(counted[p]);
        end
    end

    // -----------------------------------------------------------------
    // Count times the change, one count bit a cycle
    // -----------------------------------------------------------------

    logic        busy;
    logic [2:0]  target;
    logic [8:0]  target_minimum;
    logic [3:0]  step;
    logic [9:0]  count_bits;
    logic [17:0] addend;
    logic [17:0] product;
    logic [2:0]  first_changed;
    logic        start;
    logic        finish;
    logic        abort;
    logic        shift_valid;
    logic [17:0] shift;

    always_comb begin
        first_changed = '0;
        for (int p = PROFILES - 1; p >= 0; p--) begin
            if (changed[p]) begin
                first_changed = 3'(p);
            end
        end
    end

    // A profile change of the profile being multiplied restarts it, so the
    // product always uses the count that min_sum holds. So does a new
    // minimum for it, because the posted and non-posted bytes of a profile
    // reach the copy in consecutive cycles, and min_sum must then be valid
    // 16 cycles after the second.
    //
    // Nothing starts before the initialization pass ends. The limit copy
    // has no reset and is whole by then, and every minimum is still zero.
    assign start  = enable && !busy && changed != '0;
    assign abort  = busy && ((profile_change && (profile_old == target || profile_new == target))
                             || minimum[target] != target_minimum);
    assign finish = busy && step == 4'd10 && !profile_change && !shift_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            counted <= '0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (abort || finish) begin
            busy <= 1'b0;
            if (finish) begin
                counted[target] <= target_minimum;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            target         <= first_changed;
            target_minimum <= minimum[first_changed];
            addend         <= change[first_changed];
            count_bits     <= count[first_changed];
            product        <= '0;
            step           <= '0;
        end else if (busy && step != 4'd10) begin
            product    <= product + (count_bits[0] ? addend : 18'd0);
            addend     <= addend << 1;
            count_bits <= count_bits >> 1;
            step       <= step + 4'd1;
        end
    end

    // -----------------------------------------------------------------
    // Sum
    // -----------------------------------------------------------------

    // A profile change moves one function's minimum from the old profile to
    // the new one. The two minimums are registered before they are
    // subtracted, so the change reaches min_sum two cycles later.
    logic       move_valid;
    logic [8:0] move_new;
    logic [8:0] move_old;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            move_valid  <= 1'b0;
            shift_valid <= 1'b0;
        end else begin
            move_valid  <= profile_change;
            shift_valid <= move_valid;
        end
    end

    always_ff @(posedge clk) begin
        move_new <= counted[profile_new];
        move_old <= counted[profile_old];
        shift    <= 18'(move_new) - 18'(move_old);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            min_sum <= '0;
        end else if (shift_valid) begin
            min_sum <= min_sum + shift;
        end else if (finish) begin
            min_sum <= min_sum + product;
        end
    end

endmodule
