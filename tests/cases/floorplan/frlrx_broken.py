# Run by scripts/check_floorplan.py --edit on the placed top, in memory only. Each edit breaks one
# rule, and the check must fail on each: port 0's bank 1 turned away from its strip, port 1's bank 1
# moved 2 um east so that its strip is 14 um wide, one lane pin moved off its partition pin's track,
# a cell inside an SRAM's halo, the taps taken out of one strip row, a lockup latch bypassed, the tap
# taken out of one row of the port buffer strip, one lane buffer moved a row off its partition pin,
# rx_clk4's buffer made a stronger cell than its rx_data buffers, scan_out[5]'s buffer bypassed, and
# a hold buffer put in front of lane 6's rx_clk pin, which only data pins may take.

def ram(port, bank):
    return next(inst for inst in block.getInsts()
                if inst.getName().startswith(f"u_port{port}.u_rate_buffer.u_bank{bank}.")
                and inst.getMaster().getName() == "fakeram_256x128")


turned = ram(0, 1)
x, y = turned.getLocation()
turned.setPlacementStatus("PLACED")
turned.setOrient("MY")
turned.setLocation(x, y)
turned.setPlacementStatus("LOCKED")

moved = ram(1, 1)
x, y = moved.getLocation()
moved.setPlacementStatus("PLACED")
moved.setLocation(x + 2000, y)
moved.setPlacementStatus("LOCKED")

pin = block.findBTerm("rx_data3[5]")
box = pin.getBBox()
layer = db.getTech().findLayer("M4")
for bpin in pin.getBPins():
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(pin)
odb.dbBox.create(bpin, layer, box.xMin(), box.yMin() + 96, box.xMax(), box.yMax() + 96)
bpin.setPlacementStatus("PLACED")

intruder = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("NAND2"))
west_bank = ram(0, 0).getBBox()
intruder.setLocation(west_bank.xMax() + 300, west_bank.yMin() + 27000)

strip_row = next(row for row in block.getRows()
                 if row.getBBox().xMin() > west_bank.xMax() and row.getBBox().yMin() > west_bank.yMin() + 40000)
row_box = strip_row.getBBox()
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if inst.getMaster().getType() == "CORE_WELLTAP" and box.yMin() == row_box.yMin() \
            and row_box.xMin() <= box.xMin() < row_box.xMax():
        odb.dbInst.destroy(inst)

latch = block.findInst("scan_lockup_2_0")
source = latch.findITerm("D").getNet()
for iterm in list(latch.findITerm("Q").getNet().getITerms()):
    if iterm.isInputSignal():
        iterm.disconnect()
        iterm.connect(source)
odb.dbInst.destroy(latch)

odb.dbInst.destroy(block.findInst("TAP_strip_500"))

lifted = block.findInst("port_buffer_rx_data2_7")
x, y = lifted.getLocation()
lifted.setPlacementStatus("PLACED")
lifted.setLocation(x, y + 270)
lifted.setPlacementStatus("FIRM")

stronger = block.findInst("port_buffer_rx_clk4")
stronger.setDoNotTouch(False)
stronger.swapMaster(db.findMaster("BUFx4_ASAP7_75t_L"))
stronger.setDoNotTouch(True)

bypassed = block.findInst("port_buffer_scan_out_5")
chain_end = bypassed.findITerm("A").getNet()
port = block.findBTerm("scan_out[5]")
port_net = port.getNet()
bypassed.setDoNotTouch(False)
port_net.setDoNotTouch(False)
odb.dbInst.destroy(bypassed)
port.disconnect()
port.connect(chain_end)
odb.dbNet.destroy(port_net)

lane = block.findInst("u_lane6")
clock_pin = lane.findITerm("rx_clk")
clock_net = clock_pin.getNet()
clock_net.setDoNotTouch(False)
delay = odb.dbInst.create(block, db.findMaster("HB4xp67_ASAP7_75t_R"), "hold_mend_90")
delayed = odb.dbNet.create(block, "hold_mend_90_net")
clock_pin.disconnect()
delay.findITerm("A").connect(clock_net)
delay.findITerm("Y").connect(delayed)
clock_pin.connect(delayed)
box = lane.getBBox()
delay.setLocation(box.xMin() - 1000, box.yMin())
delay.setPlacementStatus("PLACED")
