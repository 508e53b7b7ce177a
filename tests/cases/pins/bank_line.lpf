# expect: BANK line says 3.3 V, the bank plan says 2.5 V
BANK 6 VCCIO 3.3 V;
