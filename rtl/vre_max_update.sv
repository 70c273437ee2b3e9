// Max merge at MX into the running max stored in the context
module vre_max_update (
    input  logic       valid,
    input  logic       kept,
    input  logic       last,
    input  logic [7:0] sample,
    input  logic [7:0] stored_max,
    output logic       write,
    output logic [7:0] merged_max,
    output logic       done
);

    assign write = valid & kept;
    assign merged_max = (sample > stored_max) ? sample : stored_max;
    assign done = valid & last;

endmodule
