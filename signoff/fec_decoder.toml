include = "signoff/fec_decoder.limits.toml"
design = "design.json"

# Ten SRAMs and about 36,000 cells take several times a small block's tool time
patience = 3

# The layout checks can be pointed at an earlier database: -D odb=build/place/fec_decoder.odb
[vars]
odb = "build/final/fec_decoder.odb"

[files]
synth = "build/synth/fec_decoder.v"
odb = "$odb"
gds = "build/final/fec_decoder.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the flow's copies of their LEFs that give each input pin an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the kit's SRAM Liberty limits its address and mask pins to a 0.04 ns slew, which no kit cell meets at any load; the SDC holds them to 0.75 ns"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted and stitched during placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "dlxtn lockup latches where a scan chain passes from one clock tree to another"

# Crossings, named by register instance as synthesis names each flop (NAME_reg, NAME[BIT]_reg)
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.fifo.up_reg", "u_ingress.fifo.ack_reg", "u_ingress.fifo.down_seen_reg",
        "u_output_unit.u_fifo.up_reg", "u_output_unit.u_fifo.ack_reg", "u_output_unit.u_fifo.down_seen_reg",
        "u_register_ring.link_up_reg", "u_register_ring.link_ack_reg", "u_register_ring.link_down_seen_reg",
        "u_register_ring.request_reg", "u_register_ring.request_done_reg"]
reason = "connection handshake levels of the ingress FIFO, the output FIFO and the register ring, and the ring's request and done levels, each through a two-flop sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.fifo.wr_gray[*]_reg", "u_ingress.fifo.rd_gray[*]_reg", "u_output_unit.u_fifo.wr_gray[*]_reg", "u_output_unit.u_fifo.rd_gray[*]_reg"]
stages = 3
reason = "Gray-coded FIFO pointers, one bit changing per step, through a sync_bit and a third flop so that a reset-made pointer jump is seen after the flush"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.fifo.g_entry[*].entry[*]_reg", "u_output_unit.u_fifo.g_entry[*].entry[*]_reg"]
reason = "FIFO words, without reset and written only through the entry's clock gate, read only at entries that the synchronised write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.request_write_reg", "u_register_ring.request_address[*]_reg",
        "u_register_ring.request_data_high[*]_reg", "u_register_ring.request_data_low[*]_reg"]
to = ["u_register_ring.captured_write_reg", "u_register_ring.captured_address[*]_reg", "u_register_ring.captured_data[*]_reg"]
reason = "the ring request bank is held while request is high, and the core side stops capturing it once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.core_read_data[*]_reg"]
to = ["u_register_ring.read_data[*]_reg"]
reason = "the core side holds its read data from before request_done rises, and the ring side takes it only when the synchronised done level is seen"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "host_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asynchronous reset asserts at once and is released through the reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n", "host_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan test, test_mode bypasses the reset synchronisers and the tester holds every reset inactive while scan_clk runs"

# Power and static drop
[power]
mode = "func"
workload = "test=workload"

# Feed points of the static drop analysis
# The grid is fed only at the west and east ends of its met5 straps, one point
# at each end of every strap of VPWR and VGND ("met5", x, y in um). The strap
# positions follow the outline, which is fixed at RTL freeze; until they are
# listed here, the check feeds each net over its block pins.
# sources.VPWR = [["met5", WEST_X, STRAP_Y], ["met5", EAST_X, STRAP_Y]]
# sources.VGND = [["met5", WEST_X, STRAP_Y], ["met5", EAST_X, STRAP_Y]]
