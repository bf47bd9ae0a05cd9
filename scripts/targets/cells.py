"""Cell counts shared by the target checks (run in openroad -python)."""

import re

SLVT_SHARE = 0.25
SLVT_SUFFIX = "_ASAP7_75t_SL"

# Fill, decap and tap cells carry no logic, so they count in neither the cells nor the SLVT cells.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
THROUGH_CELLS = re.compile(r"^(BUF|HB|INV)")


def standard_cells(block):
    """The block's own logic cells, macros and hardened blocks left out."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL_TYPES)]


def slvt_share(block):
    cells = standard_cells(block)
    slvt = sum(inst.getMaster().getName().endswith(SLVT_SUFFIX) for inst in cells)
    return slvt, len(cells)


def port_behind(iterm, hops=8):
    """The top port that drives an input pin, through port buffers and inverters, or None."""
    net = iterm.getNet()
    for _ in range(hops):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if len(drivers) != 1 or not THROUGH_CELLS.match(drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [pin for pin in drivers[0].getInst().getITerms() if pin.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None
