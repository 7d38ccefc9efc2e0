import numpy as np

from ganges_model import BLOCK, derive_opposite, inside, in_range, predict

MID_GREY = 128


# TEXTURE

def texture(rng, lines, pixels, contrast):
    # Integer arithmetic only, so the pictures are the same on every host
    noise = rng.integers(0, 256, (lines + 2, pixels + 2), dtype=np.int32)
    blurred = np.zeros((lines, pixels), dtype=np.int32)
    for dy in range(3):
        for dx in range(3):
            blurred += noise[dy:dy + lines, dx:dx + pixels]
    blurred //= 9
    picture = MID_GREY + ((blurred - MID_GREY) * contrast) // 16
    return np.clip(picture, 0, 255).astype(np.uint8)


def small_noise(rng, amplitude):
    if amplitude == 0:
        return np.zeros((BLOCK, BLOCK), dtype=np.int32)
    return rng.integers(-amplitude, amplitude + 1, (BLOCK, BLOCK), dtype=np.int32)


def to_pixels(values):
    return np.clip(values, 0, 255).astype(np.uint8)


# VECTOR CHOICE

def random_vector(rng, x0, y0, config, half_x, half_y, attempts=400):
    columns = config.columns
    for _ in range(attempts):
        dx = int(rng.integers(-2 * columns, 2 * columns))
        dy = int(rng.integers(-12, 13))
        vx = 2 * dx + half_x
        vy = 2 * dy + half_y
        if inside(vx, vy, x0, y0, config) and in_range(vx, vy, config):
            return vx, vy
    return 0, 0


def edge_vector(x0, y0, config, toward_x, toward_y, half_x):
    # Reach the field edge, or the end of the range where it comes first
    columns = config.columns
    if toward_x < 0:
        dx = max(-x0, -2 * columns)
    elif toward_x > 0:
        dx = min(BLOCK * config.width - BLOCK - x0 - half_x, 2 * columns - 1 - half_x)
    else:
        dx = 0
    if toward_y < 0:
        dy = max(-y0, -16)
    elif toward_y > 0:
        dy = min(BLOCK * config.height - BLOCK - y0, 16)
    else:
        dy = 0
    vx = 2 * dx + half_x
    vy = 2 * dy
    if not inside(vx, vy, x0, y0, config) or not in_range(vx, vy, config):
        vx = 2 * dx
    return vx, vy


def dual_vectors(rng, x0, y0, config, attempts=400):
    # Same-parity vector and differential whose opposite vector is whole-pel
    for _ in range(attempts):
        mvx = int(rng.integers(-4 * config.columns + 2, 4 * config.columns - 2))
        mvy = int(rng.integers(-20, 21))
        if not inside(mvx, mvy, x0, y0, config) or not in_range(mvx, mvy, config):
            continue
        ax, ay = derive_opposite(mvx, mvy, config.second_bottom)
        dmx = int(rng.integers(-1, 2))
        if (ax + dmx) % 2:
            dmx = 1 if dmx <= 0 else -1
        dmy = int(rng.integers(-1, 2))
        if (ay + dmy) % 2:
            dmy = 1 if dmy <= 0 else -1
        if inside(ax + dmx, ay + dmy, x0, y0, config):
            return (mvx, mvy), (dmx, dmy)
    return None


# PLANS

class Plant:
    def __init__(self, kind, **values):
        self.kind = kind
        self.values = values


# SCENE

class Scene:
    def __init__(self, config, frames, rng, contrast=40, flat_zones=(), flat_value=MID_GREY):
        self.config = config
        self.frames = frames
        self.rng = rng
        self.contrast = contrast
        self.flat_zones = flat_zones
        self.flat_value = flat_value
        self.lines = BLOCK * config.height
        self.pixels = BLOCK * config.width
        self.first = []
        self.second = [self.fresh_field()]

    def fresh_field(self):
        picture = texture(self.rng, self.lines, self.pixels, self.contrast)
        for top, left, bottom, right in self.flat_zones:
            picture[top:bottom, left:right] = self.flat_value
        return picture

    def build_frame(self, plants):
        field_a = self.fresh_field()
        field_b = self.second[-1]
        rng = self.rng

        # dual-prime plants write field A first, so that copies see the result
        for (mbx, mby), plant in plants.items():
            if plant.kind != "dual":
                continue
            x0 = BLOCK * mbx
            y0 = BLOCK * mby
            (mvx, mvy), (dmx, dmy) = plant.values["mv"], plant.values["dm"]
            ax, ay = derive_opposite(mvx, mvy, self.config.second_bottom)
            left = x0 + ((ax + dmx) >> 1)
            top = y0 + ((ay + dmy) >> 1)
            same = predict(field_b, x0, y0, mvx, mvy)
            swing = plant.values["swing"]
            signs = rng.integers(0, 2, (BLOCK, BLOCK), dtype=np.int32) * 2 - 1
            field_a[top:top + BLOCK, left:left + BLOCK] = to_pixels(same + swing * signs)

        cur = np.zeros((self.lines, self.pixels), dtype=np.uint8)
        for (mbx, mby), plant in sorted(plants.items(), key=lambda item: (item[0][1], item[0][0])):
            x0 = BLOCK * mbx
            y0 = BLOCK * mby
            cur[y0:y0 + BLOCK, x0:x0 + BLOCK] = self.block(plant, field_a, field_b, x0, y0)

        self.first.append(field_a)
        self.second.append(cur)

    def block(self, plant, field_a, field_b, x0, y0):
        values = plant.values
        noise = small_noise(self.rng, values.get("noise", 0))
        kind = plant.kind
        if kind == "copy":
            reference = field_a if values["field"] == 0 else field_b
            return to_pixels(predict(reference, x0, y0, *values["v"]) + noise)
        if kind == "split":
            upper = field_a if values["field_upper"] == 0 else field_b
            lower = field_a if values["field_lower"] == 0 else field_b
            block = predict(upper, x0, y0, *values["v_upper"]).copy()
            block[8:] = predict(lower, x0, y0, *values["v_lower"])[8:]
            return to_pixels(block + noise)
        if kind == "dual":
            (mvx, mvy), (dmx, dmy) = values["mv"], values["dm"]
            ax, ay = derive_opposite(mvx, mvy, self.config.second_bottom)
            same = predict(field_b, x0, y0, mvx, mvy)
            opposite = predict(field_a, x0, y0, ax + dmx, ay + dmy)
            return to_pixels(((same + opposite + 1) >> 1) + noise)
        if kind == "given":
            return values["pixels"]
        if kind == "left":
            # Field A with the previous row's last strip on its left, one
            # macroblock row lower, as the window holds it for the next row
            extended = np.zeros((self.lines, self.pixels + BLOCK), dtype=np.uint8)
            extended[:, BLOCK:] = field_a
            extended[BLOCK:, :BLOCK] = field_a[:-BLOCK, self.pixels - BLOCK:]
            return to_pixels(predict(extended, x0 + BLOCK, y0, *values["v"]))
        if kind == "above":
            # Field A with one more line on top, which the vector reaches
            extended = np.vstack([values["line"][None, :], field_a])
            return to_pixels(predict(extended, x0, y0 + 1, *values["v"]))
        if kind == "flat":
            return np.full((BLOCK, BLOCK), values.get("value", self.flat_value), dtype=np.uint8)
        if kind == "fresh":
            return to_pixels(texture(self.rng, BLOCK, BLOCK, self.contrast).astype(np.int32) + noise)
        raise ValueError(kind)
