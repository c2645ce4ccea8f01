# packs the netlist and applies the floorplan, which fails when a block is missing or renamed
ctx.pack()
exec(open("flow/floorplan.py").read())
