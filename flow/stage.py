import os

import openroad


class Stage:
    def __init__(self, name, database=None):
        self.level = os.environ["LEVEL"]
        self.build_dir = os.environ["BUILD_DIR"]
        openroad.set_thread_count(int(os.environ.get("THREADS", "1")))
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.tcl("source flow/platform.tcl")
        self.tcl(f"source flow/{self.level}.tcl")
        self.design.readDb(database or os.path.join(self.build_dir, name + ".odb"))
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def tcl(self, command):
        code = self.design.evalTclString(f"catch {{{command}}} stage_result")
        result = self.design.evalTclString("set stage_result")
        if code != "0":
            raise SystemExit(f"{command}: {result}")
        return result

    def setting(self, name):
        return self.tcl(f"set {{{name}}}")

    def number(self, name):
        return float(self.setting(name))

    def items(self, expression):
        count = int(self.tcl(f"llength {expression}"))
        return [self.tcl(f"lindex {expression} {index}") for index in range(count)]

    def dbu_of(self, microns):
        return int(round(microns * self.dbu))

    def save(self, name):
        path = os.path.join(self.build_dir, name + ".odb")
        self.design.writeDb(path + ".tmp")
        os.replace(path + ".tmp", path)


def plain_name(obj):
    """The object's name without the escapes that the Verilog reader keeps."""
    return obj.getName().replace("\\", "")
