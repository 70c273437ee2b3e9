// Chunk phases, load handshake and the configuration copy.
// The phase runs load, tail, render, drain and back to load.  The load port
// counts beats, and the first accepted beat of a chunk takes the register
// values into the core copy when they are committed.
module vre_chunk_control (
    input  logic             clk,
    input  logic             rst,
    input  logic             core_active,
    input  logic             scan_en,

    input  logic             load_valid,
    output logic             load_ready,
    output logic             load_accept,
    output logic [10:0]      beat_number,

    input  logic             setup_last_accept,
    input  logic             result_last_accept,
    output logic             render_next,
    output logic [1:0]       phase,

    input  logic             committed,
    input  logic [2:0][11:0] register_step,
    input  logic [2:0][19:0] register_recip,
    output logic             copy_valid,
    output logic [2:0][11:0] step,
    output logic [2:0][19:0] recip
);

    localparam logic [1:0] LOAD = 2'd0;
    localparam logic [1:0] TAIL = 2'd1;
    localparam logic [1:0] RENDER = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    // Render starts this many cycles after the last beat's cycle
    localparam int TAIL_LENGTH = 24;

    logic load_ready_register;
    logic last_beat_accept;
    logic at_last_beat;
    logic [4:0] tail_count;
    logic [1:0] phase_next;
    logic copy_load;
    logic beat_load;
    logic beat_clk;
    logic tail_load;
    logic tail_clk;
    logic copy_clk;

    // The port is closed at once by the synchronizer, ahead of the
    // registered reset that the logic behind it uses
    assign load_ready = load_ready_register & core_active;
    assign load_accept = load_valid & load_ready;
    assign last_beat_accept = load_accept & at_last_beat;

    // Phase
    always_comb begin
        phase_next = phase;
        case (phase)
            LOAD: begin
                if (last_beat_accept) begin
                    phase_next = TAIL;
                end
            end
            TAIL: begin
                if (tail_count == 5'(TAIL_LENGTH - 1)) begin
                    phase_next = RENDER;
                end
            end
            RENDER: begin
                if (setup_last_accept) begin
                    phase_next = DRAIN;
                end
            end
            default: begin
                if (result_last_accept) begin
                    phase_next = LOAD;
                end
            end
        endcase
    end

    assign render_next = phase_next == RENDER;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= LOAD;
            load_ready_register <= 1'b0;
        end else begin
            phase <= phase_next;
            load_ready_register <= phase_next == LOAD & (copy_valid | committed);
        end
    end

    // Beat counter
    assign beat_load = rst | load_accept;

    vre_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    // at_last_beat is kept in a register, so load_valid passes only a few
    // gates on its way to the phase and load_ready
    always_ff @(posedge beat_clk) begin
        beat_number <= rst ? 11'd0 : beat_number + 11'd1;
        at_last_beat <= ~rst & beat_number == 11'd2046;
    end

    // Tail counter, the last beat's cycle counts as the first of the tail
    assign tail_load = last_beat_accept | phase == TAIL;

    vre_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail_count <= last_beat_accept ? 5'd1 : tail_count + 5'd1;
    end

    // Configuration copy.  Without a copy the registers are taken even when
    // uncommitted, which can only happen if a step write lands between the
    // commit and the first beat.
    assign copy_load = load_accept & beat_number == 11'd0 & (committed | ~copy_valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_valid <= 1'b0;
        end else if (copy_load) begin
            copy_valid <= 1'b1;
        end
    end

    vre_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_load),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        step <= register_step;
        recip <= register_recip;
    end

endmodule
