// ============================================================================
// ase_record_select.sv : one side's record select of the merge
// ============================================================================
module ase_record_select (
    input  logic        select,
    input  logic [63:0] first,
    input  logic [63:0] second,
    output logic [63:0] record
);

  assign record = select ? second : first;

endmodule
