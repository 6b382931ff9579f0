import math

NSIDE = 4
FACES = 12
FACE_PIXELS = NSIDE * NSIDE
PIXELS = FACES * FACE_PIXELS
CORNER_TOLERANCE = 1e-9


# FACE LAYOUT
# Positions in the HEALPix projection plane are in units of pi/4. Every base face is a
# diamond of half-width 1 around its center; north faces reach the north pole at y = 2.

def face_center_plane(face):
    row = face // 4
    column = face % 4
    if row == 1:
        x = 2 * column
    else:
        x = 2 * column + 1
    y = 1 - row
    return x, y


def pixel_xy(pixel):
    x = (pixel & 1) | ((pixel >> 1) & 2)
    y = ((pixel >> 1) & 1) | ((pixel >> 2) & 2)
    return x, y


def face_point_plane(face, a, b):
    center_x, center_y = face_center_plane(face)
    x = center_x + (a - b) / NSIDE
    y = center_y - 1 + (a + b) / NSIDE
    return x, y


# INVERSE PROJECTION

def plane_to_sphere(face, x, y):
    if abs(y) <= 1:
        z = 2 * y / 3
        phi = x * math.pi / 4
    else:
        sigma = 2 - abs(y)
        z = math.copysign(1 - sigma * sigma / 3, y)
        if sigma <= 0:
            return 0.0, 0.0, z
        # Polar facets are stretched towards the face center, which is why the
        # face and not the point picks the center column.
        center_x = face_center_plane(face)[0]
        phi = (center_x + (x - center_x) / sigma) * math.pi / 4
    radius = math.sqrt(max(0.0, 1 - z * z))
    return radius * math.cos(phi), radius * math.sin(phi), z


def face_center(face):
    x, y = face_center_plane(face)
    return plane_to_sphere(face, x, y)


def face_center_z_phi(face):
    x, y = face_center_plane(face)
    return 2 * y / 3, (x * math.pi / 4) % (2 * math.pi)


def pixel_corners(index):
    face = index // FACE_PIXELS
    x, y = pixel_xy(index % FACE_PIXELS)
    corners = []
    for a, b in ((x, y), (x + 1, y), (x + 1, y + 1), (x, y + 1)):
        plane_x, plane_y = face_point_plane(face, a, b)
        corners.append(plane_to_sphere(face, plane_x, plane_y))
    return corners


# SHARED CORNERS

def _vertex_table():
    vertices = []
    pixel_vertices = []
    for index in range(PIXELS):
        ids = set()
        for corner in pixel_corners(index):
            for number, vertex in enumerate(vertices):
                if math.dist(corner, vertex) < CORNER_TOLERANCE:
                    ids.add(number)
                    break
            else:
                ids.add(len(vertices))
                vertices.append(corner)
        pixel_vertices.append(ids)
    return vertices, pixel_vertices


VERTICES, PIXEL_VERTICES = _vertex_table()


def _neighbor_table():
    table = []
    for index in range(PIXELS):
        table.append(frozenset(
            other for other in range(PIXELS)
            if other != index and PIXEL_VERTICES[index] & PIXEL_VERTICES[other]))
    return table


NEIGHBORS = _neighbor_table()


def neighbors(index):
    return NEIGHBORS[index]
