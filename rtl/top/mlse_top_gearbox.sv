// Gather and RS symbol gearbox

module mlse_top_gearbox (
    input  logic          clk,
    input  logic          reset,
    input  logic          clear,
    input  logic          scan_en,
    input  logic          side_valid,
    input  logic          side_lock,
    input  logic [3:0]    side_phase,
    input  logic          side_rate,
    input  logic [7:0]    dec_valid,
    input  logic [255:0]  dec_bit,
    input  logic [1023:0] dec_rel,
    output logic [25:0]   fec_valid,
    output logic [259:0]  fec_data,
    output logic [103:0]  fec_min_rel,
    output logic [103:0]  fec_weak_idx,
    output logic          slip
);

    localparam int LANES = 26;
    localparam int LOWER_LANES = 13;
    localparam int RESIDUE = 9;
    localparam int ELEMENTS = RESIDUE + 256;
    localparam int COPY_ELEMENTS = 20;
    localparam int START_COPIES = (ELEMENTS + COPY_ELEMENTS - 1) / COPY_ELEMENTS;

    logic                                   aligned;
    logic [3:0]                             residue_length;
    logic [3:0]                             predicted;
    logic                                   locked;
    logic                                   realign;
    logic                                   follow;
    logic [4:0]                             start;
    logic [4:0]                             count;
    logic [3:0]                             length_next;
    logic                                   state_clk;

    logic                                   gather_valid;
    logic                                   gather_rate;
    logic [START_COPIES-1:0][4:0]           gather_start;
    logic [4:0]                             gather_count;
    logic [255:0]                           gather_bit;
    logic [1023:0]                          gather_rel;
    logic                                   gather_control_clk;
    logic [RESIDUE-1:0]                     residue_bit;
    logic [4*RESIDUE-1:0]                   residue_rel;
    logic                                   residue_clk;

    logic [ELEMENTS-1:0][4:0]               shift_level [5];
    logic [10*LANES-1:0][4:0]               shifted;

    logic                                   shift_valid;
    logic                                   shift_rate;
    logic [4:0]                             shift_count;
    logic [10*LOWER_LANES-1:0][4:0]         shift_lower;
    logic [10*(LANES-LOWER_LANES)-1:0][4:0] shift_upper;
    logic [10*LANES-1:0][4:0]               shift_element;
    logic                                   shift_lower_clk;
    logic                                   shift_upper_clk;

    logic                                   minimum_valid;
    logic                                   minimum_rate;
    logic [4:0]                             minimum_count;
    logic                                   minimum_lower_clk;
    logic                                   minimum_upper_clk;

    logic [LANES-1:0]                       lane_valid;
    logic                                   output_lower_clk;
    logic                                   output_upper_clk;

    // phase predicted from the residue
    assign predicted = residue_length == 4'd0 ? 4'd0 : 4'd10 - residue_length;
    assign locked = side_lock & (side_phase <= 4'd9);
    assign realign = locked & (~aligned | (side_phase != predicted));
    assign follow = aligned & ~realign;

    // a word that moves the phase of an aligned gearbox
    // The realign term alone stays high in the idle cycles after a locked word, so the word's valid qualifies it.
    assign slip = side_valid & realign & aligned & ~clear & ~reset;

    // symbol count, shift and new residue of the word
    always_comb begin
        start = 5'd0;
        count = 5'd0;
        length_next = 4'd0;
        if (realign) begin
            start = 5'd9 + {1'b0, side_phase};
            if (side_rate) begin
                if (side_phase <= 4'd8) begin
                    count = 5'd12;
                    length_next = 4'd8 - side_phase;
                end else begin
                    count = 5'd11;
                    length_next = 4'd9;
                end
            end else begin
                if (side_phase <= 4'd6) begin
                    count = 5'd25;
                    length_next = 4'd6 - side_phase;
                end else begin
                    count = 5'd24;
                    length_next = 4'(5'd16 - {1'b0, side_phase});
                end
            end
        end else if (follow) begin
            start = 5'd9 - {1'b0, residue_length};
            if (side_rate) begin
                if (residue_length >= 4'd2) begin
                    count = 5'd13;
                    length_next = residue_length - 4'd2;
                end else begin
                    count = 5'd12;
                    length_next = residue_length + 4'd8;
                end
            end else begin
                if (residue_length >= 4'd4) begin
                    count = 5'd26;
                    length_next = residue_length - 4'd4;
                end else begin
                    count = 5'd25;
                    length_next = residue_length + 4'd6;
                end
            end
        end
    end

    // alignment state
    mlse_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (side_valid | clear | reset),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (reset | clear) begin
            aligned <= 1'b0;
            residue_length <= 4'd0;
        end else begin
            aligned <= aligned | realign;
            residue_length <= length_next;
        end
    end

    // gather register
    always_ff @(posedge clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= side_valid;
        end
    end

    mlse_clock_gate u_gather_control_gate (
        .clk         (clk),
        .enable      (side_valid),
        .test_enable (scan_en),
        .gated_clk   (gather_control_clk)
    );

    always_ff @(posedge gather_control_clk) begin
        gather_rate <= side_rate;
        gather_start <= {START_COPIES{start}};
        gather_count <= count;
    end

    for (genvar tile = 0; tile < 8; tile++) begin : gen_gather
        logic         tile_clk;
        logic [31:0]  tile_bit;
        logic [127:0] tile_rel;

        mlse_clock_gate u_tile_gate (
            .clk         (clk),
            .enable      (dec_valid[tile]),
            .test_enable (scan_en),
            .gated_clk   (tile_clk)
        );

        always_ff @(posedge tile_clk) begin
            tile_bit <= dec_bit[32*tile +: 32];
            tile_rel <= dec_rel[128*tile +: 128];
        end

        assign gather_bit[32*tile +: 32] = tile_bit;
        assign gather_rel[128*tile +: 128] = tile_rel;
    end

    // residue, the last bits of the previous word
    mlse_clock_gate u_residue_gate (
        .clk         (clk),
        .enable      (gather_valid),
        .test_enable (scan_en),
        .gated_clk   (residue_clk)
    );

    always_ff @(posedge residue_clk) begin
        if (gather_rate) begin
            residue_bit <= gather_bit[128-RESIDUE +: RESIDUE];
            residue_rel <= gather_rel[4*(128-RESIDUE) +: 4*RESIDUE];
        end else begin
            residue_bit <= gather_bit[256-RESIDUE +: RESIDUE];
            residue_rel <= gather_rel[4*(256-RESIDUE) +: 4*RESIDUE];
        end
    end

    // residue below the word, each element a bit and its reliability
    for (genvar element = 0; element < ELEMENTS; element++) begin : gen_element
        if (element < RESIDUE) begin : gen_residue
            assign shift_level[0][element] = {residue_rel[4*element +: 4], residue_bit[element]};
        end else begin : gen_word
            assign shift_level[0][element] = {gather_rel[4*(element-RESIDUE) +: 4], gather_bit[element-RESIDUE]};
        end
    end

    // shift by the start position, one level per bit
    // The start position is registered once for every 20 elements, which keeps the
    // fan-out of each select small enough for one cycle.
    for (genvar level = 0; level < 4; level++) begin : gen_level
        for (genvar element = 0; element < ELEMENTS; element++) begin : gen_element
            if (element + (1 << level) < ELEMENTS) begin : gen_move
                assign shift_level[level+1][element] = gather_start[element/COPY_ELEMENTS][level]
                                                       ? shift_level[level][element + (1 << level)]
                                                       : shift_level[level][element];
            end else begin : gen_fill
                assign shift_level[level+1][element] = gather_start[element/COPY_ELEMENTS][level]
                                                       ? 5'd0
                                                       : shift_level[level][element];
            end
        end
    end

    for (genvar element = 0; element < 10*LANES; element++) begin : gen_last
        if (element + 16 < ELEMENTS) begin : gen_move
            assign shifted[element] = gather_start[element/COPY_ELEMENTS][4]
                                    ? shift_level[4][element + 16]
                                    : shift_level[4][element];
        end else begin : gen_fill
            assign shifted[element] = gather_start[element/COPY_ELEMENTS][4] ? 5'd0 : shift_level[4][element];
        end
    end

    // shift register
    always_ff @(posedge clk) begin
        if (reset) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= gather_valid;
        end
    end

    mlse_clock_gate u_shift_lower_gate (
        .clk         (clk),
        .enable      (gather_valid),
        .test_enable (scan_en),
        .gated_clk   (shift_lower_clk)
    );

    always_ff @(posedge shift_lower_clk) begin
        shift_rate <= gather_rate;
        shift_count <= gather_count;
        shift_lower <= shifted[10*LOWER_LANES-1:0];
    end

    mlse_clock_gate u_shift_upper_gate (
        .clk         (clk),
        .enable      (gather_valid & ~gather_rate),
        .test_enable (scan_en),
        .gated_clk   (shift_upper_clk)
    );

    always_ff @(posedge shift_upper_clk) begin
        shift_upper <= shifted[10*LANES-1:10*LOWER_LANES];
    end

    assign shift_element = {shift_upper, shift_lower};

    // minimum register
    always_ff @(posedge clk) begin
        if (reset) begin
            minimum_valid <= 1'b0;
        end else begin
            minimum_valid <= shift_valid;
        end
    end

    mlse_clock_gate u_minimum_lower_gate (
        .clk         (clk),
        .enable      (shift_valid),
        .test_enable (scan_en),
        .gated_clk   (minimum_lower_clk)
    );

    mlse_clock_gate u_minimum_upper_gate (
        .clk         (clk),
        .enable      (shift_valid & ~shift_rate),
        .test_enable (scan_en),
        .gated_clk   (minimum_upper_clk)
    );

    always_ff @(posedge minimum_lower_clk) begin
        minimum_rate <= shift_rate;
        minimum_count <= shift_count;
    end

    // thermometer of valid lanes
    // Reset masks the lanes too, so that no lane loads data in the cycle where its
    // valid bit is cleared.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_valid
        assign lane_valid[lane] = minimum_valid & ~reset & (minimum_count > 5'(lane));
    end

    // output register
    always_ff @(posedge clk) begin
        fec_valid <= lane_valid;
    end

    // Each half opens for the cycle after its last valid lane and during reset,
    // so that lanes that are not valid load zeros and hold them.
    mlse_clock_gate u_output_lower_gate (
        .clk         (clk),
        .enable      (minimum_valid | fec_valid[0] | reset),
        .test_enable (scan_en),
        .gated_clk   (output_lower_clk)
    );

    mlse_clock_gate u_output_upper_gate (
        .clk         (clk),
        .enable      ((minimum_valid & ~minimum_rate) | fec_valid[LOWER_LANES] | reset),
        .test_enable (scan_en),
        .gated_clk   (output_upper_clk)
    );

    // per lane minimum, weakest bit and output
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        logic [39:0] reliability;
        logic [3:0]  lane_minimum;
        logic [3:0]  lane_index;
        logic        minimum_clk;
        logic        output_clk;
        logic [9:0]  minimum_bit;
        logic [3:0]  minimum_rel;
        logic [3:0]  minimum_index;
        logic [9:0]  output_bit;
        logic [3:0]  output_rel;
        logic [3:0]  output_index;

        for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : gen_bit
            assign reliability[4*bit_index +: 4] = shift_element[10*lane + bit_index][4:1];
        end

        mlse_top_weakest u_weakest (
            .reliability (reliability),
            .minimum     (lane_minimum),
            .index       (lane_index)
        );

        if (lane < LOWER_LANES) begin : gen_lower
            assign minimum_clk = minimum_lower_clk;
            assign output_clk = output_lower_clk;
        end else begin : gen_upper
            assign minimum_clk = minimum_upper_clk;
            assign output_clk = output_upper_clk;
        end

        always_ff @(posedge minimum_clk) begin
            for (int bit_index = 0; bit_index < 10; bit_index++) begin
                minimum_bit[bit_index] <= shift_element[10*lane + bit_index][0];
            end
            minimum_rel <= lane_minimum;
            minimum_index <= lane_index;
        end

        always_ff @(posedge output_clk) begin
            output_bit <= {10{lane_valid[lane]}} & minimum_bit;
            output_rel <= {4{lane_valid[lane]}} & minimum_rel;
            output_index <= {4{lane_valid[lane]}} & minimum_index;
        end

        assign fec_data[10*lane +: 10] = output_bit;
        assign fec_min_rel[4*lane +: 4] = output_rel;
        assign fec_weak_idx[4*lane +: 4] = output_index;
    end

endmodule
