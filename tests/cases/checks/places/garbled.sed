# file: base.txt
# expect: base.txt line 2 is not 'name master x y orient status'
s/^u_tile0 ppe_tile 11088 74208 R0 FIRM/u_tile0 ppe_tile 11088 R0 FIRM/
