// fakeram_256x128 with its read data one cycle late, for the memory watch's fault run
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] memory [256];
    logic [127:0] read_word;
    logic         read_pending;

    initial begin
        rd_out = '0;
        read_pending = 1'b0;
        for (int word = 0; word < 256; word++) begin
            memory[word] = '0;
        end
    end

    always @(posedge clk) begin
        read_pending <= ce_in & !we_in;
        if (read_pending) begin
            rd_out <= read_word;
        end
        if (ce_in) begin
            read_word <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
