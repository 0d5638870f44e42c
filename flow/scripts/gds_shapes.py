"""A GDS shape, and a cell's shapes and instances, as keys that two layouts can compare."""

import collections


def shape_key(shape):
    if shape.is_text():
        geometry = "text", str(shape.text)
    elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        geometry = "polygon", str(shape.polygon)
    elif shape.is_path():
        geometry = "path", str(shape.path)
    elif shape.is_edge():
        geometry = "edge", str(shape.edge)
    else:
        geometry = "other", str(shape)
    return geometry + (repr(sorted(shape.properties().items())),)


# a cell's own shapes and its instances, each child by the name that name_of gives its index
def cell_counts(layout, cell, name_of):
    found = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            found[(info.layer, info.datatype) + shape_key(shape)] += 1
    for instance in cell.each_inst():
        array = instance.cell_inst
        found[("instance", name_of(instance.cell_index), str(array.cplx_trans), str(array.a), str(array.b),
               array.na, array.nb, repr(sorted(instance.properties().items())))] += 1
    return found
