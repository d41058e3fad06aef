// An empty partition, which the top above does not use
module ted_partition ();
endmodule
