# =============================================================================
# pqe_images.py : seeded test images and renditions
# =============================================================================

# Integer arithmetic and an own generator only, so that the committed vectors
# are reproduced exactly on any host and Python version.


class Xorshift:
    def __init__(self, seed):
        self.state = (seed * 2654435761 + 1) & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, n):
        return self.next() % n

    def noise(self, amplitude):
        """Roughly bell-shaped integer noise in [-amplitude, amplitude]."""
        total = sum(self.below(2 * amplitude + 1) for _ in range(4))
        return (total + 2) // 4 - amplitude


def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


def blank(width, height, value=0):
    return [[value] * width for _ in range(height)]


# =============================================================================
# Content
# =============================================================================

def value_noise(width, height, cell, rng, amplitude):
    """Smooth texture: random lattice values with bilinear interpolation."""
    columns = width // cell + 2
    rows = height // cell + 2
    lattice = [[rng.below(2 * amplitude + 1) - amplitude for _ in range(columns)]
               for _ in range(rows)]
    image = []
    for y in range(height):
        row, fy = divmod(y, cell)
        line = []
        for x in range(width):
            column, fx = divmod(x, cell)
            top = lattice[row][column] * (cell - fx) + lattice[row][column + 1] * fx
            bottom = lattice[row + 1][column] * (cell - fx) + lattice[row + 1][column + 1] * fx
            line.append((top * (cell - fy) + bottom * fy) // (cell * cell))
        image.append(line)
    return image


def triangle_wave(n, period, amplitude):
    phase = n % period
    half = period // 2
    level = phase if phase < half else period - phase
    return (2 * level * amplitude) // half - amplitude


def natural_image(width, height, seed):
    """Gradients, flat shapes with hard edges, a grating, texture and noise."""
    rng = Xorshift(seed)
    slope_x = rng.below(120) + 40
    slope_y = rng.below(120) - 60
    base = rng.below(60) + 60
    image = [[base + (slope_x * x) // width + (slope_y * y) // height
              for x in range(width)] for y in range(height)]

    texture = value_noise(width, height, 16, rng, 30)
    fine = value_noise(width, height, 3, rng, 12)
    for y in range(height):
        for x in range(width):
            image[y][x] += texture[y][x] + fine[y][x]

    for _ in range(max(2, width * height // 12000)):
        x0 = rng.below(width)
        y0 = rng.below(height)
        x1 = min(width, x0 + rng.below(width // 4 + 8) + 4)
        y1 = min(height, y0 + rng.below(height // 3 + 8) + 4)
        level = rng.below(256)
        for y in range(y0, y1):
            for x in range(x0, x1):
                image[y][x] = (image[y][x] + 3 * level) // 4

    for _ in range(max(1, width * height // 40000)):
        cx = rng.below(width)
        cy = rng.below(height)
        radius = rng.below(min(width, height) // 4 + 4) + 6
        level = rng.below(256)
        for y in range(max(0, cy - radius), min(height, cy + radius + 1)):
            for x in range(max(0, cx - radius), min(width, cx + radius + 1)):
                if (x - cx) ** 2 + (y - cy) ** 2 <= radius * radius:
                    image[y][x] = level

    gx0 = rng.below(max(1, width - width // 4))
    gy0 = rng.below(max(1, height - height // 4))
    period = rng.below(6) + 3
    for y in range(gy0, gy0 + height // 4):
        for x in range(gx0, gx0 + width // 4):
            image[y][x] += triangle_wave(x + y // 2, period, 40)

    return [[clip(value + rng.noise(3)) for value in line] for line in image]


# =============================================================================
# Renditions
# =============================================================================

def resample_line(line, size):
    """Area average of a line onto size output pixels."""
    length = len(line)
    output = []
    for o in range(size):
        start = o * length * 256 // size
        end = (o + 1) * length * 256 // size
        total = weight = 0
        for i in range(start // 256, min(length, (end + 255) // 256)):
            cover = min(end, (i + 1) * 256) - max(start, i * 256)
            if cover > 0:
                total += cover * line[i]
                weight += cover
        output.append((2 * total + weight) // (2 * weight))
    return output


def resample(image, width, height):
    rows = [resample_line(line, width) for line in image]
    columns = [resample_line([row[x] for row in rows], height) for x in range(width)]
    return [[columns[x][y] for x in range(width)] for y in range(height)]


def blur(image):
    """3x3 binomial blur with edge replication."""
    height = len(image)
    width = len(image[0])
    kernel = (1, 2, 1)
    result = []
    for y in range(height):
        line = []
        for x in range(width):
            total = 0
            for dy in (-1, 0, 1):
                row = image[min(height - 1, max(0, y + dy))]
                for dx in (-1, 0, 1):
                    total += kernel[dy + 1] * kernel[dx + 1] * row[min(width - 1, max(0, x + dx))]
            line.append((total + 8) // 16)
        result.append(line)
    return result


def rendition(image, width, height, seed, noise=2):
    """Source resampled to the rendition size, softened and with coding noise."""
    rng = Xorshift(seed)
    scaled = image if (width, height) == (len(image[0]), len(image)) else resample(image, width, height)
    return [[clip(value + rng.noise(noise)) for value in line] for line in blur(scaled)]
