// ---------------------------------------------------------------------
// rxcm_tb_pkg.sv
// Testbench TLP builders, decoding and credit arithmetic
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package rxcm_tb_pkg;

    // ---------------------------------------------------------------------
    // Constants
    // ---------------------------------------------------------------------

    localparam int CREDIT_RETURN_CYCLES = 16;
    localparam int LONG_DROP_CYCLES     = 32;
    localparam int SPACE_SETTLE         = 24;
    localparam int PAUSE_STOP_CYCLES    = 5;
    localparam int CEILING_SETTLE_CYCLES = 4;
    localparam int PAUSE_DRAIN_HEADERS  = 16;
    localparam int LATENCY_LIMIT        = 20;
    // the built column of the plan's latency budget (Plan, section 7)
    localparam int LATENCY_BUILT        = 19;
    localparam int INIT_PASS_CYCLES     = 128;
    localparam int READY_LIMIT_CYCLES   = 160;
    localparam int RESET_GRACE_CYCLES   = 6;
    localparam int RESPONSE_CYCLES      = 4;
    localparam int TURN_MARGIN_CYCLES   = 4;

    localparam int CLASS_POSTED     = 0;
    localparam int CLASS_NONPOSTED  = 1;
    localparam int CLASS_COMPLETION = 2;
    localparam int CLASS_NONE       = 3;

    // credit vector index
    localparam int PH  = 0;
    localparam int PD  = 1;
    localparam int NPH = 2;
    localparam int NPD = 3;

    typedef logic [3:0][15:0] credit_t;

    typedef enum int {
        KIND_MWR,
        KIND_MRD,
        KIND_CFGRD,
        KIND_CFGWR,
        KIND_MSG,
        KIND_MSGD,
        KIND_CPL,
        KIND_CPLD,
        KIND_UNKNOWN
    } kind_t;

    // ---------------------------------------------------------------------
    // Stimulus random numbers
    // ---------------------------------------------------------------------

    // Own generator, so a run repeats exactly whatever seeds the simulator
    logic [63:0] random_state = 64'h9E3779B97F4A7C15;

    function automatic void seed_random(int seed);
        random_state = 64'h9E3779B97F4A7C15 ^ {32'(seed), 32'(seed * 7919 + 1)};
        if (random_state == 0) random_state = 1;
    endfunction

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % 32'(limit));
    endfunction

    // ---------------------------------------------------------------------
    // ECRC
    // ---------------------------------------------------------------------

    // PCI Express Base Specification, section 2.7.1
    localparam logic [31:0] ECRC_POLYNOMIAL = 32'h04C11DB7;
    localparam logic [31:0] ECRC_SEED       = 32'hFFFFFFFF;

    function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
        logic feedback;
        for (int i = 0; i < 8; i++) begin
            feedback = crc[31] ^ data[i];
            crc = {crc[30:0], 1'b0};
            if (feedback) begin
                crc = crc ^ ECRC_POLYNOMIAL;
            end
        end
        return crc;
    endfunction

    // Enabled dwords only, byte 0 of each in bits [31:24]. The variant bits
    // of the header, Type[0] (DW0[24]) and EP (DW0[14]), count as 1.
    function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [255:0] beat, logic [7:0] dwen,
                                             bit header);
        logic [31:0] dword;
        for (int n = 0; n < (header ? 4 : 8); n++) begin
            if (dwen[n]) begin
                dword = beat[32*n +: 32];
                if (header && n == 0) begin
                    dword[24] = 1'b1;
                    dword[14] = 1'b1;
                end
                for (int b = 3; b >= 0; b--) begin
                    crc = crc_byte(crc, dword[8*b +: 8]);
                end
            end
        end
        return crc;
    endfunction

    // Result bit n, the coefficient of x^n, goes to bit 8 (n / 8) + 7 -
    // (n mod 8) of the TLP Digest, numbered as every PCIe dword with bit 31
    // at the top of byte 0. ll_digest has the same numbering.
    function automatic logic [31:0] ecrc_digest(logic [31:0] crc);
        logic [31:0] result;
        logic [31:0] digest;
        result = ~crc;
        for (int n = 0; n < 32; n++) begin
            digest[8 * (n / 8) + 7 - n % 8] = result[n];
        end
        return digest;
    endfunction

    // The digest bytes are those of the IEEE 802.3 frame check sequence,
    // the reflected CRC-32 least significant byte first. Its published
    // check value for ASCII "123456789" is CBF43926h, so the digest dword
    // reads 2639F4CBh. The CRC continued over the digest bytes must then
    // leave the published residue C704DD7Bh, which holds only when x^31 is
    // sent first.
    function automatic bit ecrc_known_answer();
        string       text;
        logic [31:0] crc;
        logic [31:0] digest;
        text = "123456789";
        crc = ECRC_SEED;
        for (int i = 0; i < text.len(); i++) begin
            crc = crc_byte(crc, text[i]);
        end
        digest = ecrc_digest(crc);
        for (int b = 3; b >= 0; b--) begin
            crc = crc_byte(crc, digest[8*b +: 8]);
        end
        return digest == 32'h2639F4CB && crc == 32'hC704DD7B;
    endfunction

    // ---------------------------------------------------------------------
    // Header fields
    // ---------------------------------------------------------------------

    function automatic int length_dwords(logic [127:0] header);
        int length;
        length = int'(header[9:0]);
        if (length == 0) begin
            length = 1024;
        end
        return length;
    endfunction

    function automatic kind_t kind_of(logic [127:0] header);
        logic [2:0] fmt;
        logic [4:0] kind_type;
        fmt = header[31:29];
        kind_type = header[28:24];
        case (kind_type)
            5'b00000: begin
                if (fmt == 3'b000 || fmt == 3'b001) return KIND_MRD;
                if (fmt == 3'b010 || fmt == 3'b011) return KIND_MWR;
            end
            5'b00100: begin
                if (fmt == 3'b000) return KIND_CFGRD;
                if (fmt == 3'b010) return KIND_CFGWR;
            end
            5'b10010: begin
                if (fmt == 3'b001) return KIND_MSG;
                if (fmt == 3'b011) return KIND_MSGD;
            end
            5'b01010: begin
                if (fmt == 3'b000) return KIND_CPL;
                if (fmt == 3'b010) return KIND_CPLD;
            end
            default: ;
        endcase
        return KIND_UNKNOWN;
    endfunction

    function automatic int class_of(kind_t kind);
        case (kind)
            KIND_MWR, KIND_MSG, KIND_MSGD:       return CLASS_POSTED;
            KIND_MRD, KIND_CFGRD, KIND_CFGWR:    return CLASS_NONPOSTED;
            KIND_CPL, KIND_CPLD:                 return CLASS_COMPLETION;
            default:                             return CLASS_NONE;
        endcase
    endfunction

    function automatic bit has_data(logic [127:0] header);
        return header[30];
    endfunction

    function automatic bit four_dword(logic [127:0] header);
        return header[29];
    endfunction

    function automatic int beats_of(logic [127:0] header);
        if (!has_data(header)) begin
            return 1;
        end
        return 1 + (length_dwords(header) + 7) / 8;
    endfunction

    function automatic logic [7:0] last_dwen(int length);
        if (length % 8 == 0) begin
            return 8'hFF;
        end
        return 8'((1 << (length % 8)) - 1);
    endfunction

    function automatic int function_of(logic [127:0] header);
        kind_t kind;
        kind = kind_of(header);
        case (kind)
            KIND_MRD, KIND_MWR: begin
                if (four_dword(header)) begin
                    return int'(header[96+12 +: 11]);
                end
                return int'(header[64+12 +: 11]);
            end
            KIND_CFGRD, KIND_CFGWR, KIND_MSG, KIND_MSGD: begin
                return int'(header[64+16 +: 11]);
            end
            default: return -1;
        endcase
    endfunction

    function automatic int tag_of(logic [127:0] header);
        return int'({header[23], header[19], header[64+8 +: 8]});
    endfunction

    // Dropped for format when its header alone already breaks a rule.
    function automatic bit header_format_error(logic [127:0] header, logic [7:0] dwen);
        kind_t kind;
        kind = kind_of(header);
        if (kind == KIND_UNKNOWN) return 1;
        if (dwen != (four_dword(header) ? 8'h0F : 8'h07)) return 1;
        if ((kind == KIND_MWR || kind == KIND_MSGD || kind == KIND_CPLD) && length_dwords(header) > 64) return 1;
        if (kind == KIND_CFGWR && length_dwords(header) != 1) return 1;
        return 0;
    endfunction

    // Link credit as the link layer charges it, by Fmt and Type alone
    function automatic credit_t credit_of(logic [127:0] header);
        credit_t credit;
        logic [2:0] fmt;
        logic [4:0] kind_type;
        int data;
        credit = '0;
        fmt = header[31:29];
        kind_type = header[28:24];
        data = fmt[1] ? (length_dwords(header) + 3) / 4 : 0;
        if (fmt[2]) return credit;
        if ((kind_type[4:1] == 4'b0000 && fmt[1]) || kind_type[4:3] == 2'b10) begin
            credit[PH] = 1;
            credit[PD] = 16'(data);
        end else if (kind_type[4:1] == 4'b0000 || kind_type == 5'b00010 || kind_type[4:1] == 4'b0010
                     || kind_type == 5'b01100 || kind_type == 5'b01101 || kind_type == 5'b01110) begin
            credit[NPH] = 1;
            credit[NPD] = 16'(data);
        end
        return credit;
    endfunction

    // ---------------------------------------------------------------------
    // Reservation and capacity arithmetic
    // ---------------------------------------------------------------------

    function automatic int reserve_headers(int length);
        return (length + 15 + 15) / 16;
    endfunction

    function automatic int reserve_rows(int length);
        return (length + 7 + 7) / 8;
    endfunction

    function automatic int window_rows(int ph, int pd, int npd);
        int posted_rows;
        posted_rows = (pd + ph + 1) / 2;
        if (pd < posted_rows) begin
            posted_rows = pd;
        end
        return posted_rows + npd;
    endfunction

    // ---------------------------------------------------------------------
    // Stimulus TLP
    // ---------------------------------------------------------------------

    class tlp;
        logic [127:0] header;
        logic [255:0] beat_data [$];
        logic [7:0]   beat_dwen [$];
        bit           beat_sop  [$];
        bit           beat_eop  [$];
        logic [31:0]  digest;
        bit           spend_credit;
        bit           ignore_credit;
        int           gap_before;

        function new();
            spend_credit  = 1;
            ignore_credit = 0;
            gap_before    = 0;
            digest        = random32();
        endfunction

        function int beats();
            return beat_data.size();
        endfunction

        function credit_t credit();
            if (!spend_credit) begin
                return '0;
            end
            return credit_of(header);
        endfunction

        // Beats follow the header as the length gives them
        function void build_beats(logic [7:0] header_dwen);
            int length;
            int payload;
            logic [255:0] beat;
            beat_data.delete();
            beat_dwen.delete();
            beat_sop.delete();
            beat_eop.delete();
            beat = {random32(), random32(), random32(), random32(), 128'h0};
            beat[127:0] = header;
            // DW3 of a 3-dword header is outside the TLP and carries junk
            if (header_dwen == 8'h07) begin
                beat[127:96] = beat[255:224] ^ beat[191:160];
            end
            beat_data.push_back(beat);
            beat_dwen.push_back(header_dwen);
            beat_sop.push_back(1);
            beat_eop.push_back(0);
            if (has_data(header)) begin
                length = length_dwords(header);
                payload = (length + 7) / 8;
                for (int i = 0; i < payload; i++) begin
                    for (int w = 0; w < 8; w++) begin
                        beat[32*w +: 32] = random32();
                    end
                    beat_data.push_back(beat);
                    beat_dwen.push_back((i == payload - 1) ? last_dwen(length) : 8'hFF);
                    beat_sop.push_back(0);
                    beat_eop.push_back(0);
                end
            end
            beat_eop[beat_eop.size() - 1] = 1;
        endfunction

        function void seal_digest(bit good);
            logic [31:0] crc;
            crc = ECRC_SEED;
            foreach (beat_data[i]) begin
                crc = crc_beat(crc, beat_data[i], beat_dwen[i], i == 0);
            end
            digest = good ? ecrc_digest(crc) : ecrc_digest(crc) ^ (32'h1 << (random32() % 32));
        endfunction
    endclass

    // ---------------------------------------------------------------------
    // Header builders
    // ---------------------------------------------------------------------

    function automatic logic [31:0] first_dword(logic [2:0] fmt, logic [4:0] kind_type, int tag,
                                                bit digest, int length);
        logic [31:0] dword;
        dword = '0;
        dword[31:29] = fmt;
        dword[28:24] = kind_type;
        dword[23]    = tag[9];
        dword[19]    = tag[8];
        dword[15]    = digest;
        dword[9:0]   = length[9:0];
        return dword;
    endfunction

    function automatic logic [127:0] memory_header(bit write, bit wide, int func, int length,
                                                   int serial, bit digest);
        logic [127:0] header;
        logic [31:0] address;
        logic [2:0] fmt;
        fmt = {1'b0, write, wide};
        address = {random32()};
        address[22:12] = func[10:0];
        address[11:2] = serial[9:0];
        address[1:0] = 2'b00;
        header = '0;
        header[31:0] = first_dword(fmt, 5'b00000, 0, digest, length);
        header[63:32] = {16'(serial >> 10), 8'(serial), 8'hFF};
        if (wide) begin
            header[95:64] = random32() | 32'h1;
            header[127:96] = address;
        end else begin
            header[95:64] = address;
        end
        return header;
    endfunction

    function automatic logic [127:0] config_header(bit write, int func, int serial, bit digest,
                                                   int length);
        logic [127:0] header;
        header = '0;
        header[31:0] = first_dword({1'b0, write, 1'b0}, 5'b00100, 0, digest, length);
        header[63:32] = {16'(serial >> 10), 8'(serial), 8'h0F};
        header[95:64] = {5'b0, func[10:0], 4'b0, 10'(serial), 2'b00};
        return header;
    endfunction

    function automatic logic [127:0] message_header(bit data, int func, int length, int serial,
                                                    bit digest);
        logic [127:0] header;
        header = '0;
        header[31:0] = first_dword({1'b0, data, 1'b1}, 5'b10010, 0, digest, data ? length : 0);
        header[63:32] = {16'(serial >> 10), 8'(serial), 8'h7F};
        header[95:64] = {5'b0, func[10:0], 16'(serial)};
        header[127:96] = random32();
        return header;
    endfunction

    function automatic logic [127:0] completion_header(bit data, int tag, int length, int serial,
                                                       bit digest);
        logic [127:0] header;
        header = '0;
        header[31:0] = first_dword({1'b0, data, 1'b0}, 5'b01010, tag, digest, data ? length : 0);
        header[63:32] = {16'h0100, 3'b000, 1'b0, 12'(length * 4)};
        header[95:64] = {16'(serial), tag[7:0], 1'b0, 7'(serial)};
        return header;
    endfunction

    // Fmt and Type outside the accepted table, header only
    function automatic logic [127:0] unknown_header(int func, int serial);
        logic [127:0] header;
        header = '0;
        header[31:0] = first_dword(3'b000, 5'b11011, 0, 0, 1);
        header[63:32] = {16'(serial), 16'h0};
        header[95:64] = {5'b0, func[10:0], 16'(serial)};
        return header;
    endfunction

endpackage
