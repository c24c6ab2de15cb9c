# -----------------------------------------------------------------------------
# wire_shapes.py : the shapes of a routed net's wire, for the revision's
#                  scripts that run in openroad -python
# -----------------------------------------------------------------------------

import odb


def wire_path_shapes(wire):
    """Each segment and via of a dbWire, path by path, as path shapes that
    carry the via's origin too. The object is reused between shapes."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape


def wire_shapes(wire):
    """Each segment and via shape of a dbWire, path by path."""
    for shape in wire_path_shapes(wire):
        yield shape.shape
