// Synchronous reset over enable, rewritten as an enable that the reset also
// raises, so that the register's clock can be gated on that enable
module \$_SDFFE_PP0P_ (input C, R, E, D, output Q);
  \$_SDFFCE_PP0P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | R), .D(D), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, R, E, D, output Q);
  \$_SDFFCE_PP1P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | R), .D(D), .Q(Q));
endmodule

module \$_SDFFE_PP0N_ (input C, R, E, D, output Q);
  \$_SDFFCE_PP0N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & ~R), .D(D), .Q(Q));
endmodule

module \$_SDFFE_PP1N_ (input C, R, E, D, output Q);
  \$_SDFFCE_PP1N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & ~R), .D(D), .Q(Q));
endmodule
