// ============================================================================
// flop_cells.sv : plain scan flop models for Verilator gate runs
// ============================================================================
// The kit models its scan flops with UDP tables, which Verilator does not run
// as edge-triggered flops. These follow the kit's function: QN takes the
// inverse of SI when SE is high and of D otherwise.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule
