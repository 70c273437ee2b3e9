// AXI4-Lite slave, one write and one read at a time, on axi_clk
module vre_axi_slave (
    input  logic        axi_clk,
    input  logic        axi_active,
    input  logic        scan_en,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        write_enable,
    output logic [9:0]  write_index,
    output logic [19:0] write_data,
    output logic [2:0]  write_strobe,
    input  logic        write_mapped,
    output logic [9:0]  read_index,
    input  logic [31:0] read_data,
    input  logic        read_mapped
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic rst;
    logic address_ready;
    logic data_ready;
    logic response_valid;
    logic read_address_ready;
    logic read_valid;
    logic address_take;
    logic data_take;
    logic read_address_take;
    logic read_fire;
    logic address_clk;
    logic data_clk;
    logic read_address_clk;
    logic read_data_clk;
    logic response_clk;
    logic write_error;
    logic read_error;

    assign rst = ~axi_active;

    // Handshake outputs are held low while the AXI4-Lite side is in reset
    assign s_axi_awready = address_ready & axi_active;
    assign s_axi_wready = data_ready & axi_active;
    assign s_axi_bvalid = response_valid & axi_active;
    assign s_axi_arready = read_address_ready & axi_active;
    assign s_axi_rvalid = read_valid & axi_active;

    assign address_take = s_axi_awvalid & s_axi_awready;
    assign data_take = s_axi_wvalid & s_axi_wready;
    assign read_address_take = s_axi_arvalid & s_axi_arready;

    // Write address and data holding registers, keeping only the bits that
    // the register map uses
    vre_clock_gate u_address_gate (
        .clk         (axi_clk),
        .enable      (address_take),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        write_index <= s_axi_awaddr[11:2];
    end

    vre_clock_gate u_data_gate (
        .clk         (axi_clk),
        .enable      (data_take),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        write_data <= s_axi_wdata[19:0];
        write_strobe <= s_axi_wstrb[2:0];
    end

    // Write once both halves are held and the response slot is free
    assign write_enable = ~address_ready & ~data_ready & (~response_valid | s_axi_bready);

    always_ff @(posedge axi_clk) begin
        if (rst) begin
            address_ready <= 1'b1;
            data_ready <= 1'b1;
            response_valid <= 1'b0;
        end else begin
            if (write_enable) begin
                address_ready <= 1'b1;
            end else if (address_take) begin
                address_ready <= 1'b0;
            end

            if (write_enable) begin
                data_ready <= 1'b1;
            end else if (data_take) begin
                data_ready <= 1'b0;
            end

            if (write_enable) begin
                response_valid <= 1'b1;
            end else if (s_axi_bready) begin
                response_valid <= 1'b0;
            end
        end
    end

    // Response code, SLVERR for an address outside the map
    vre_clock_gate u_response_gate (
        .clk         (axi_clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        write_error <= ~write_mapped;
    end

    assign s_axi_bresp = write_error ? SLVERR : OKAY;

    // Read address holding register
    vre_clock_gate u_read_address_gate (
        .clk         (axi_clk),
        .enable      (read_address_take),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    always_ff @(posedge read_address_clk) begin
        read_index <= s_axi_araddr[11:2];
    end

    // Read data is taken at the same edge as a write, so it sees the old value
    assign read_fire = ~read_address_ready & (~read_valid | s_axi_rready);

    always_ff @(posedge axi_clk) begin
        if (rst) begin
            read_address_ready <= 1'b1;
            read_valid <= 1'b0;
        end else begin
            if (read_fire) begin
                read_address_ready <= 1'b1;
            end else if (read_address_take) begin
                read_address_ready <= 1'b0;
            end

            if (read_fire) begin
                read_valid <= 1'b1;
            end else if (s_axi_rready) begin
                read_valid <= 1'b0;
            end
        end
    end

    vre_clock_gate u_read_data_gate (
        .clk         (axi_clk),
        .enable      (read_fire),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        s_axi_rdata <= read_mapped ? read_data : 32'd0;
        read_error <= ~read_mapped;
    end

    assign s_axi_rresp = read_error ? SLVERR : OKAY;

endmodule
