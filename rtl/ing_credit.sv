// ---------------------------------------------------------------------
// ing_credit.sv
// Link credit sums and the credit return port
// ---------------------------------------------------------------------

module ing_credit (
    input  logic         clk,
    input  logic         rst_n,

    // returns from the banks, bank b in bits of index b
    input  logic [3:0]   bank_arrival_valid,
    input  logic [3:0]   bank_arrival_nonposted,
    input  logic [19:0]  bank_arrival_data,
    input  logic [3:0]   bank_delivery_valid,
    input  logic [3:0]   bank_delivery_nonposted,
    input  logic [19:0]  bank_delivery_data,

    // credit of TLPs dropped in the ingress
    input  logic         header_drop_valid,
    input  logic         header_drop_nonposted,
    input  logic [8:0]   header_drop_data,
    input  logic         tlp_drop_valid,
    input  logic         tlp_drop_nonposted,
    input  logic [4:0]   tlp_drop_data,

    // state and window
    input  logic         banks_ready,
    input  logic         init_done,
    input  logic         fc_enable,
    input  logic [7:0]   window_ph,
    input  logic [11:0]  window_pd,
    input  logic [7:0]   window_nph,
    input  logic [11:0]  window_npd,
    output logic         ready_next,

    // credit return port
    output logic         cr_ready,
    output logic         cr_enable,
    output logic [7:0]   cr_init_ph,
    output logic [11:0]  cr_init_pd,
    output logic [7:0]   cr_init_nph,
    output logic [11:0]  cr_init_npd,
    output logic [3:0]   cr_ph_inc,
    output logic [7:0]   cr_pd_inc,
    output logic [3:0]   cr_nph_inc,
    output logic [3:0]   cr_npd_inc
);

    localparam int SOURCES = 10;

    // -----------------------------------------------------------------
    // Port state
    // -----------------------------------------------------------------

    assign ready_next = banks_ready && init_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cr_ready  <= 1'b0;
            cr_enable <= 1'b0;
        end else begin
            cr_ready  <= ready_next;
            cr_enable <= fc_enable;
        end
    end

    // The window follows its registers while flow control is disabled and
    // is held from the rise of cr_enable.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cr_init_ph  <= 8'd0;
            cr_init_pd  <= 12'd0;
            cr_init_nph <= 8'd0;
            cr_init_npd <= 12'd0;
        end else if (!cr_enable) begin
            cr_init_ph  <= window_ph;
            cr_init_pd  <= window_pd;
            cr_init_nph <= window_nph;
            cr_init_npd <= window_npd;
        end
    end

    // -----------------------------------------------------------------
    // Bank return registers
    // -----------------------------------------------------------------

    logic [3:0]  arrival_valid;
    logic [3:0]  arrival_nonposted;
    logic [19:0] arrival_data;
    logic [3:0]  delivery_valid;
    logic [3:0]  delivery_nonposted;
    logic [19:0] delivery_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_valid  <= '0;
            delivery_valid <= '0;
        end else begin
            arrival_valid  <= bank_arrival_valid;
            delivery_valid <= bank_delivery_valid;
        end
    end

    always_ff @(posedge clk) begin
        arrival_nonposted  <= bank_arrival_nonposted;
        arrival_data       <= bank_arrival_data;
        delivery_nonposted <= bank_delivery_nonposted;
        delivery_data      <= bank_delivery_data;
    end

    // -----------------------------------------------------------------
    // Sums per class
    // -----------------------------------------------------------------

    logic [SOURCES-1:0] source_valid;
    logic [SOURCES-1:0] source_nonposted;
    logic [8:0]         source_data [SOURCES];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            source_valid[b]       = arrival_valid[b];
            source_nonposted[b]   = arrival_nonposted[b];
            source_data[b]        = 9'(arrival_data[5*b +: 5]);
            source_valid[4+b]     = delivery_valid[b];
            source_nonposted[4+b] = delivery_nonposted[b];
            source_data[4+b]      = 9'(delivery_data[5*b +: 5]);
        end
        source_valid[8]     = header_drop_valid;
        source_nonposted[8] = header_drop_nonposted;
        source_data[8]      = header_drop_data;
        source_valid[9]     = tlp_drop_valid;
        source_nonposted[9] = tlp_drop_nonposted;
        source_data[9]      = 9'(tlp_drop_data);
    end

    logic [SOURCES-1:0] source_posted;
    logic [SOURCES-1:0] source_np;

    assign source_posted = source_valid & ~source_nonposted;
    assign source_np     = source_valid & source_nonposted;

    // A header error can return up to 256 data credits, the other
    // sources at most 16.
    logic [3:0] sum_ph;
    logic [9:0] sum_pd;
    logic [3:0] sum_nph;
    logic [9:0] sum_npd;

    always_comb begin
        sum_ph  = 4'd0;
        sum_pd  = 10'd0;
        sum_nph = 4'd0;
        sum_npd = 10'd0;
        for (int s = 0; s < SOURCES; s++) begin
            sum_ph  = sum_ph + 4'(source_posted[s]);
            sum_pd  = sum_pd + (source_posted[s] ? 10'(source_data[s]) : 10'd0);
            sum_nph = sum_nph + 4'(source_np[s]);
            sum_npd = sum_npd + (source_np[s] ? 10'(source_data[s]) : 10'd0);
        end
    end

    logic [3:0] returned_ph;
    logic [9:0] returned_pd;
    logic [3:0] returned_nph;
    logic [9:0] returned_npd;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            returned_ph  <= 4'd0;
            returned_pd  <= 10'd0;
            returned_nph <= 4'd0;
            returned_npd <= 10'd0;
        end else begin
            returned_ph  <= sum_ph;
            returned_pd  <= sum_pd;
            returned_nph <= sum_nph;
            returned_npd <= sum_npd;
        end
    end

    // -----------------------------------------------------------------
    // Output with carry-over
    // -----------------------------------------------------------------

    // A cycle's sum can exceed an output field (PD is 8 bits, NPD 4), so
    // the excess is kept and returned in the following cycles.
    logic [7:0]  backlog_ph;
    logic [11:0] backlog_pd;
    logic [7:0]  backlog_nph;
    logic [11:0] backlog_npd;

    logic [7:0]  total_ph;
    logic [11:0] total_pd;
    logic [7:0]  total_nph;
    logic [11:0] total_npd;

    logic [3:0]  send_ph;
    logic [7:0]  send_pd;
    logic [3:0]  send_nph;
    logic [3:0]  send_npd;

    assign total_ph  = backlog_ph + 8'(returned_ph);
    assign total_pd  = backlog_pd + 12'(returned_pd);
    assign total_nph = backlog_nph + 8'(returned_nph);
    assign total_npd = backlog_npd + 12'(returned_npd);

    assign send_ph  = (total_ph[7:4] != 4'd0) ? 4'hF : total_ph[3:0];
    assign send_pd  = (total_pd[11:8] != 4'd0) ? 8'hFF : total_pd[7:0];
    assign send_nph = (total_nph[7:4] != 4'd0) ? 4'hF : total_nph[3:0];
    assign send_npd = (total_npd[11:4] != 8'd0) ? 4'hF : total_npd[3:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            backlog_ph  <= 8'd0;
            backlog_pd  <= 12'd0;
            backlog_nph <= 8'd0;
            backlog_npd <= 12'd0;
            cr_ph_inc   <= 4'd0;
            cr_pd_inc   <= 8'd0;
            cr_nph_inc  <= 4'd0;
            cr_npd_inc  <= 4'd0;
        end else begin
            backlog_ph  <= total_ph - 8'(send_ph);
            backlog_pd  <= total_pd - 12'(send_pd);
            backlog_nph <= total_nph - 8'(send_nph);
            backlog_npd <= total_npd - 12'(send_npd);
            cr_ph_inc   <= send_ph;
            cr_pd_inc   <= send_pd;
            cr_nph_inc  <= send_nph;
            cr_npd_inc  <= send_npd;
        end
    end

endmodule
