// Register ring node

module mlse_ring_node #(
    parameter bit ACCEPT_BROADCAST = 1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic        out_sof,
    output logic [15:0] out_data,
    output logic        reg_write,
    output logic        reg_read,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ = 2'd2;

    logic        header;
    logic        data_word;
    logic [1:0]  header_op;
    logic        header_broadcast;
    logic [3:0]  header_hops;
    logic        take_write;
    logic        take_read;
    logic [15:0] next_data;

    logic        frame_write;
    logic        frame_read;
    logic [7:0]  frame_addr;

    // decode the incoming word
    assign header = in_valid & in_sof & ~rst;
    assign data_word = in_valid & ~in_sof & ~rst;
    assign header_op = in_data[15:14];
    assign header_broadcast = in_data[13];
    assign header_hops = in_data[12:9];

    // broadcast writes ignore the hop count, broadcast reads go to no node
    assign take_write = header_op == OP_WRITE
                      && (header_broadcast ? ACCEPT_BROADCAST : header_hops == 4'd0);
    assign take_read = header_op == OP_READ
                     && !header_broadcast
                     && header_hops == 4'd0;

    // register access on the taken frame's data word
    assign reg_write = data_word & frame_write;
    assign reg_read = data_word & frame_read;
    assign reg_addr = (reg_write | reg_read) ? frame_addr : 8'h00;
    assign reg_wdata = reg_write ? in_data : 16'h0000;

    // frame state, ended by every header and every data word
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_write <= 1'b0;
            frame_read <= 1'b0;
        end else if (in_valid) begin
            frame_write <= in_sof & take_write;
            frame_read <= in_sof & take_read;
        end
    end

    always_ff @(posedge clk) begin
        if (header) begin
            frame_addr <= in_data[7:0];
        end
    end

    // select the outgoing word
    always_comb begin
        if (header) begin
            next_data = {in_data[15:13], header_hops - 4'd1, in_data[8:0]};
        end else if (reg_read) begin
            next_data = reg_rdata;
        end else if (data_word) begin
            next_data = in_data;
        end else begin
            next_data = 16'h0000;
        end
    end

    // output register
    // The word flops stay ungated because the node has no scan enable for a clock gate.
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_sof <= header;
        out_data <= next_data;
    end

endmodule
