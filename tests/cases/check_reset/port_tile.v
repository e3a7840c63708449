// Empty tile of the toy reset design
module port_tile ();
endmodule
