// Bond pad of the layout netlist: metal only, no function
module bondpad_70x70 (
    inout wire pad
);
endmodule
