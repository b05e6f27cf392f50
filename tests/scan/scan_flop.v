// stands in for the kit's SDFH model, which makes the shift simulation several times slower
// it gives X when the clock goes to or rises from X, so it is never more optimistic than the kit
primitive scan_flop (qn, clk, se, si, d);
  output qn;
  reg qn;
  input clk, se, si, d;

  table
  // clk  se si d : qn : next
    (01)  1  0  ? : ?  : 1;
    (01)  1  1  ? : ?  : 0;
    (01)  0  ?  0 : ?  : 1;
    (01)  0  ?  1 : ?  : 0;
    (01)  x  0  0 : ?  : 1;
    (01)  x  1  1 : ?  : 0;
    (?0)  ?  ?  ? : ?  : -;
     b    *  ?  ? : ?  : -;
     b    ?  *  ? : ?  : -;
     b    ?  ?  * : ?  : -;
  endtable
endprimitive
