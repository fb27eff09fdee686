// Logic of the pad cells for the equivalence check, which otherwise takes them for boxes
// and cuts the constants on scan_en and test_mode off at the pads.

module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input c2p, output pad);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule
