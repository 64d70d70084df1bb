"""Writes the hand-written SPEF cases of 'make check-views-bad' into a folder.

A four-cell design (tiny.v) with one sound case and three broken ones: a net left out
(unwired), a net named like an instance (name_clash), and a construct the reader does
not parse (garbled). Each case gets tiny.v, tiny_slow.spef and the same text as
tiny_fast.spef. The texts are written by hand here; none comes from a layout run.

Usage: python3 tests/cases/view_spef/make_cases.py OUT_FOLDER
"""
import os
import sys

NETLISTS = {
    'good': 'module tiny (a, clk, y, unused);\n  input a;\n  input clk;\n  output y;\n  input unused;\n\n  wire n1;\n  wire q_n;\n\n  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y(n1));\n  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(n1), .QN(q_n));\n  INVx1_ASAP7_75t_L u_inv (.A(q_n), .Y(y));\nendmodule\n',
    'name_clash': 'module tiny (a, clk, y, unused);\n  input a;\n  input clk;\n  output y;\n  input unused;\n\n  wire u_buf;\n  wire q_n;\n\n  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y(u_buf));\n  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(u_buf), .QN(q_n));\n  INVx1_ASAP7_75t_L u_inv (.A(q_n), .Y(y));\nendmodule\n',
}

# case: (the netlist it uses, its SPEF)
CASES = {
    'good': ('good', '*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n*DATE "Tue Dec 22 12:00:00 2026"\n*VENDOR "hand-made"\n*PROGRAM "hand-made"\n*VERSION "1.0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP\n*1 a\n*2 clk\n*3 y\n*4 n1\n*5 q_n\n*6 u_buf\n*7 u_reg\n*8 u_inv\n\n*PORTS\n*1 I\n*2 I\n*3 O\n\n*D_NET *1 0.00062\n*CONN\n*P *1 I\n*I *6:A I *D BUFx2_ASAP7_75t_L\n*CAP\n1 *1 0.00031\n2 *6:A 0.00031\n*RES\n1 *1 *6:A 12.5\n*END\n\n*D_NET *2 0.00080\n*CONN\n*P *2 I\n*I *7:CLK I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *2 0.00030\n2 *2:1 0.00020\n3 *7:CLK 0.00030\n*RES\n1 *2 *2:1 8.0\n2 *2:1 *7:CLK 9.0\n*END\n\n*D_NET *4 0.00050\n*CONN\n*I *6:Y O *D BUFx2_ASAP7_75t_L\n*I *7:D I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *6:Y 0.00025\n2 *7:D 0.00025\n*RES\n1 *6:Y *7:D 10.0\n*END\n\n*D_NET *5 0.00044\n*CONN\n*I *7:QN O *D DFFHQNx1_ASAP7_75t_L\n*I *8:A I *D INVx1_ASAP7_75t_L\n*CAP\n1 *7:QN 0.00022\n2 *8:A 0.00022\n*RES\n1 *7:QN *8:A 7.5\n*END\n\n*D_NET *3 0.00040\n*CONN\n*I *8:Y O *D INVx1_ASAP7_75t_L\n*P *3 O\n*CAP\n1 *8:Y 0.00020\n2 *3 0.00020\n*RES\n1 *8:Y *3 6.0\n*END\n'),
    'unwired': ('good', '*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n*DATE "Tue Dec 22 12:00:00 2026"\n*VENDOR "hand-made"\n*PROGRAM "hand-made"\n*VERSION "1.0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP\n*1 a\n*2 clk\n*3 y\n*4 n1\n*5 q_n\n*6 u_buf\n*7 u_reg\n*8 u_inv\n\n*PORTS\n*1 I\n*2 I\n*3 O\n\n*D_NET *1 0.00062\n*CONN\n*P *1 I\n*I *6:A I *D BUFx2_ASAP7_75t_L\n*CAP\n1 *1 0.00031\n2 *6:A 0.00031\n*RES\n1 *1 *6:A 12.5\n*END\n\n*D_NET *2 0.00080\n*CONN\n*P *2 I\n*I *7:CLK I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *2 0.00030\n2 *2:1 0.00020\n3 *7:CLK 0.00030\n*RES\n1 *2 *2:1 8.0\n2 *2:1 *7:CLK 9.0\n*END\n\n*D_NET *4 0.00050\n*CONN\n*I *6:Y O *D BUFx2_ASAP7_75t_L\n*I *7:D I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *6:Y 0.00025\n2 *7:D 0.00025\n*RES\n1 *6:Y *7:D 10.0\n*END\n\n*D_NET *3 0.00040\n*CONN\n*I *8:Y O *D INVx1_ASAP7_75t_L\n*P *3 O\n*CAP\n1 *8:Y 0.00020\n2 *3 0.00020\n*RES\n1 *8:Y *3 6.0\n*END\n'),
    'name_clash': ('name_clash', '*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n*DATE "Tue Dec 22 12:00:00 2026"\n*VENDOR "hand-made"\n*PROGRAM "hand-made"\n*VERSION "1.0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP\n*1 a\n*2 clk\n*3 y\n*4 u_buf\n*5 q_n\n*6 u_buf\n*7 u_reg\n*8 u_inv\n\n*PORTS\n*1 I\n*2 I\n*3 O\n\n*D_NET *1 0.00062\n*CONN\n*P *1 I\n*I *6:A I *D BUFx2_ASAP7_75t_L\n*CAP\n1 *1 0.00031\n2 *6:A 0.00031\n*RES\n1 *1 *6:A 12.5\n*END\n\n*D_NET *2 0.00080\n*CONN\n*P *2 I\n*I *7:CLK I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *2 0.00030\n2 *2:1 0.00020\n3 *7:CLK 0.00030\n*RES\n1 *2 *2:1 8.0\n2 *2:1 *7:CLK 9.0\n*END\n\n*D_NET *4 0.00050\n*CONN\n*I *6:Y O *D BUFx2_ASAP7_75t_L\n*I *7:D I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *6:Y 0.00015\n2 *4:1 0.00020\n3 *7:D 0.00015\n*RES\n1 *6:Y *4:1 5.0\n2 *4:1 *7:D 5.0\n*END\n\n*D_NET *5 0.00044\n*CONN\n*I *7:QN O *D DFFHQNx1_ASAP7_75t_L\n*I *8:A I *D INVx1_ASAP7_75t_L\n*CAP\n1 *7:QN 0.00022\n2 *8:A 0.00022\n*RES\n1 *7:QN *8:A 7.5\n*END\n\n*D_NET *3 0.00040\n*CONN\n*I *8:Y O *D INVx1_ASAP7_75t_L\n*P *3 O\n*CAP\n1 *8:Y 0.00020\n2 *3 0.00020\n*RES\n1 *8:Y *3 6.0\n*END\n'),
    'garbled': ('good', '*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n*DATE "Tue Dec 22 12:00:00 2026"\n*VENDOR "hand-made"\n*PROGRAM "hand-made"\n*VERSION "1.0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n*DEFINE u_sub "sub"\n\n*NAME_MAP\n*1 a\n*2 clk\n*3 y\n*4 n1\n*5 q_n\n*6 u_buf\n*7 u_reg\n*8 u_inv\n\n*PORTS\n*1 I\n*2 I\n*3 O\n\n*D_NET *1 0.00062\n*CONN\n*P *1 I\n*I *6:A I *D BUFx2_ASAP7_75t_L\n*CAP\n1 *1 0.00031\n2 *6:A 0.00031\n*RES\n1 *1 *6:A 12.5\n*END\n\n*D_NET *2 0.00080\n*CONN\n*P *2 I\n*I *7:CLK I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *2 0.00030\n2 *2:1 0.00020\n3 *7:CLK 0.00030\n*RES\n1 *2 *2:1 8.0\n2 *2:1 *7:CLK 9.0\n*END\n\n*D_NET *4 0.00050\n*CONN\n*I *6:Y O *D BUFx2_ASAP7_75t_L\n*I *7:D I *D DFFHQNx1_ASAP7_75t_L\n*CAP\n1 *6:Y 0.00025\n2 *7:D 0.00025\n*RES\n1 *6:Y *7:D 10.0\n*END\n\n*D_NET *5 0.00044\n*CONN\n*I *7:QN O *D DFFHQNx1_ASAP7_75t_L\n*I *8:A I *D INVx1_ASAP7_75t_L\n*CAP\n1 *7:QN 0.00022\n2 *8:A 0.00022\n*RES\n1 *7:QN *8:A 7.5\n*END\n\n*D_NET *3 0.00040\n*CONN\n*I *8:Y O *D INVx1_ASAP7_75t_L\n*P *3 O\n*CAP\n1 *8:Y 0.00020\n2 *3 0.00020\n*RES\n1 *8:Y *3 6.0\n*END\n'),
}


def main():
    root = sys.argv[1]
    for case, (netlist, spef) in CASES.items():
        folder = os.path.join(root, case)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'tiny.v'), 'w') as channel:
            channel.write(NETLISTS[netlist])
        for corner in ('slow', 'fast'):
            with open(os.path.join(folder, f'tiny_{corner}.spef'), 'w') as channel:
                channel.write(spef)
    return 0


if __name__ == '__main__':
    sys.exit(main())
